source $::env(FLOW_DIR)/route_common.tcl

load_checkpoint $::env(STAGE_INPUT)

# A buffer at every port, kept through the repairs. Inputs under case analysis are
# skipped by the port buffering and get theirs one by one, and the clock ports get
# the root of their tree.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match $::env(PORT_BUFFER) [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -location [list [dbu [$box xMax]] [dbu [$box yMin]]] \
      -buffer_name input_buffer_ -net_name input_buffered_
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match $::env(PORT_BUFFER) [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [$iterm getInst]
    }
  }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

estimate_parasitics -placement
report_corners 7_cts_before

# Clusters of eight keep every leaf within the library's fanout limit, and the skew
# bound stops the builder from trading skew for slack. Strong buffers keep the trunks'
# slew and their antenna ratios in hand.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -apply_ndr none

# Sinks on a port's net or beside buffers of the tree get a buffer of their own, so that
# every clock has a tree and no trunk net reaches a register.
lassign [clock_network] network trunks
foreach net $network {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![clock_cell [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $sinks] && ([llength [$net getBTerms]] || [lsearch -exact $trunks $net] >= 0)} {
    puts "clock net [$net getName]: [llength $sinks] sinks beside the tree get a buffer"
    insert_buffer -load_pins $sinks -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name clock_sinks_buffer_ -net_name clock_sinks_
  }
}

assign_trunk_rules

# port budgets follow the tree
set ::clock_tree_built 1
read_route_constraints

# limits, then setup and hold at both corners
estimate_parasitics -placement
report_corners 7_cts_tree
repair_limits
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

assign_trunk_rules
save_checkpoint 7_cts

estimate_parasitics -placement
report_corners 7_cts
report_cts -out_file $::env(RESULTS_DIR)/reports/7_cts.tree.txt
report_clock_skew > $::env(RESULTS_DIR)/reports/7_cts.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/7_cts.limits.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/7_cts.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/7_cts.hold.txt
report_density 7_cts
