source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage 4_place

stitch_scan_chains

save_stage 5_scan_stitch
