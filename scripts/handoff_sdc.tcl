set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_ROLE)
set corner $::env(HANDOFF_CORNER)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# the constraints read the corner's role and the built tree, as in sign-off's own sessions
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each clock's reference register, as the port budgets chose it while the constraints were
# read. A resolved copy without the helper must time the same, so the slacks go along.
set out [open $::env(HANDOFF_REFERENCES) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info commands at_mean_arrival] eq ""} {
    break
  }
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "HANDOFF SDC FAIL: $name has no reference register in mode $mode at $corner"
    exit 1
  }
  puts $out "reference $name [get_full_name [lindex $words $at+1]]"
}
puts $out [format "setup %.4f" [sta::worst_slack -max]]
puts $out [format "hold %.4f" [sta::worst_slack -min]]

# port paths, which the reference registers time
foreach {name from to} [list inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -sort_by_slack -path_delay $delay {*}[expr {$from ne "" ? [list -from $from] : [list -to $to]}]]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $out "${name}_$check $worst"
  }
}
close $out
