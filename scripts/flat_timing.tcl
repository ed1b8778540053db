set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set role $::env(FLAT_ROLE)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set report $::env(FLAT_REPORT)

set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_BLOCK_SDC) \
  $::env(FLAT_GRADE) $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)]
foreach path $inputs {
  if {![file readable $path]} {
    puts "FLAT TIMING FAIL: $mode $corner: missing input $path"
    exit 1
  }
}
if {[llength $::env(FLAT_BLOCK_INSTANCES)] == 0} {
  puts "FLAT TIMING FAIL: $mode $corner: no block instances named"
  exit 1
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLAT_THREADS)
}

# views at this corner, then the netlists of both levels
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set blocks [get_cells $::env(FLAT_BLOCK_INSTANCES)]
if {[llength $blocks] != [llength $::env(FLAT_BLOCK_INSTANCES)]} {
  puts "FLAT TIMING FAIL: $mode $corner: found [llength $blocks] of the instances $::env(FLAT_BLOCK_INSTANCES)"
  exit 1
}

# parasitics of the top, then of each copy of the block
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# The constraints read the corner's role for the grade, as sign-off sets it. A placed design
# has no clock tree and is timed with ideal clocks.
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built [expr {!$estimate}]
read_sdc $::env(FLAT_SDC)
source $::env(FLAT_GRADE)

# The block's constraints are read on each copy for their exceptions alone, since the top's
# define the clocks, ports, derates and design rules.
set environment {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_case_analysis set_input_delay set_output_delay set_driving_cell set_load
  set_input_transition set_max_transition set_max_fanout set_max_capacitance set_timing_derate}
foreach command $environment {
  rename $command hidden_$command
  proc $command {args} {}
}
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
  current_instance $instance
  source $::env(FLAT_BLOCK_SDC)
  current_instance
}
foreach command $environment {
  rename $command ""
  rename hidden_$command $command
}

if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 3 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 3 > $report.hold.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -slack_max 0 \
  > $report.setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -slack_max 0 \
  > $report.hold_endpoints.txt

# drivers of loaded nets without parasitics, tie cells aside
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loaded [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
  set constant [expr {[llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]] == 0}]
  if {$loaded && !$constant} {
    lappend unannotated $name
  }
}
set out [open $report.unannotated.txt w]
puts $out [join $unannotated \n]
close $out

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
set line [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d loaded nets without parasitics" \
  $mode $corner $setup $setup_total $hold $hold_total [llength $unannotated]]
set controls_missed 0

# The scan protocol changes scan_en and test_mode only in a cycle without clock pulses, 10 ns
# after its start, so each must reach every pin in the 30 ns left to the next edge. A scan
# output is strobed 24 ns into that cycle, which the output budget of 16 ns leaves to it.
if {[info exists ::env(FLAT_CONTROLS)] && $::env(FLAT_CONTROLS) ne ""} {
  set controls [get_ports $::env(FLAT_CONTROLS)]
  if {[llength $controls] != [llength $::env(FLAT_CONTROLS)]} {
    puts "FLAT TIMING FAIL: $mode $corner: found [llength $controls] of the ports $::env(FLAT_CONTROLS)"
    exit 1
  }
  unset_case_analysis $controls
  set_max_delay -ignore_clock_latency 30.0 -from $controls
  set_false_path -hold -from $controls
  report_checks -path_delay max -from $controls -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $report.controls.txt
  set ends [find_timing_paths -path_delay max -from $controls -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "FLAT TIMING FAIL: $mode $corner: no timed path from $::env(FLAT_CONTROLS)"
    exit 1
  }
  set controls_slack [get_property [lindex $ends 0] slack]
  set controls_end [get_full_name [get_property [lindex $ends 0] endpoint]]
  append line [format ", test controls %.3f ns (to %s)" $controls_slack $controls_end]
  set controls_missed [expr {$controls_slack < 0}]
}

# a required setup margin, where one is given, holds in the functional mode at the slow corner
set margin_missed 0
if {[info exists ::env(FLAT_SETUP_MARGIN)] && $::env(FLAT_SETUP_MARGIN) ne "" && $mode eq "func" && $role eq "slow"} {
  if {![string is double -strict $::env(FLAT_SETUP_MARGIN)]} {
    puts "FLAT TIMING FAIL: $mode $corner: the required setup margin '$::env(FLAT_SETUP_MARGIN)' is no number of ns"
    exit 1
  }
  set margin_missed [expr {$setup < double($::env(FLAT_SETUP_MARGIN))}]
  append line [format ", required setup margin %.3f ns" $::env(FLAT_SETUP_MARGIN)]
}

if {$estimate} {
  set verdict "ESTIMATE"
  append line ", parasitics estimated from placement with ideal clocks"
} elseif {$setup < 0 || $hold < 0 || [llength $unannotated] > 0 || $controls_missed || $margin_missed} {
  set verdict "FAIL"
} else {
  set verdict "PASS"
}
puts "FLAT TIMING $verdict: $line"
set out [open $report.txt w]
puts $out "$verdict $line"
close $out

if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT) eq "1"} {
  source [file join [file dirname [info script]] clock_report.tcl]
}
exit [dict get {PASS 0 FAIL 1 ESTIMATE 2} $verdict]
