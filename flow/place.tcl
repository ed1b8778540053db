source $::env(FLOW_DIR)/common.tcl

load_stage 3_pdn
read_constraints

# the scan pins are open until the chains are stitched, so placement is not timing driven
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

save_stage 4_place

report_density 4_place
