source $::env(FLOW_DIR)/route_common.tcl

# One corner in a session of its own, since a session with several gives every view the
# slow corner's clock-to-output. The constraints have no driving cells, which the model
# would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set ::SIGNOFF_ROLE $corner
set_thread_count $::env(THREADS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# The kit's extraction rules are nominal. Each corner's view takes that corner's
# capacitance, the maximum at the slow corner and the minimum at the fast one, as the
# sign-off extraction does, by the unit of the written parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/views/$corner.nominal.spef
write_spef $nominal
set scale [dict get $::env(EXTRACTION_CAP_SCALE) $corner]
set input [open $nominal]
set text [read $input]
close $input
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
  error "no capacitance unit of 1 PF in $nominal"
}
set output [open $::env(RESULTS_DIR)/views/$corner.spef w]
puts -nonewline $output $text
close $output
unset text
file delete $nominal
read_spef $::env(RESULTS_DIR)/views/$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# the abstract is the same at every corner
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

  # The abstract covers the whole die on every layer. The keep-out is opened for the chip's
  # monitor, and a band along the edges for the chip's grid to reach the supply stripes' ends.
  if {[info exists ::env(ABSTRACT_EDGE)]} {
    puts [exec python3 scripts/abstract_windows.py $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef \
      --def $::env(RESULTS_DIR)/9_final.def --edge {*}$::env(ABSTRACT_EDGE)]
  }
}
