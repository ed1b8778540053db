source $::env(FLOW_DIR)/common.tcl

load_stage 5_scan_stitch
read_constraints

# a tie cell for each tied pin, placed beside it
repair_tie_fanout

# buffer trees for scan enable, resets and long nets, then legal sites
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# setup repair at the slow corner with ideal clocks
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place

report_density 6_detail_place
report_slack 6_detail_place
