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

# the resolved copy alone, without the helper, on the built tree
set ::env(SIGNOFF_ROLE) $::env(HANDOFF_ROLE)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each reference register must be a register's clock pin near the clock's mean arrival at
# the level's registers, which the helper gives once the constraints are read.
source $::env(HANDOFF_HELPER)
set tolerance $::env(HANDOFF_TOLERANCE)
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set out [open $::env(HANDOFF_CHECK) w]
set failed 0
foreach line [split [string trim [read [open $::env(HANDOFF_REFERENCES)]]] \n] {
  lassign $line clock name
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![dict exists $clock_pins $name]} {
    puts "HANDOFF SDC FAIL: $corner: $name is no register clock pin"
    exit 1
  }
  # the arrival counts from the clock's first rising edge, which capture puts at 20 ns for clk_ring
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $edge}]
  set mean [mean_clock_arrival $clock]
  set off [expr {$arrival - $mean}]
  puts $out [format "reference %s %s %.4f %.4f" $clock $name $mean $off]
  if {abs($off) > $tolerance} {
    puts [format "HANDOFF SDC FAIL: %s: %s is %.4f ns from the mean arrival of %s" $corner $name $off $clock]
    set failed 1
  }
}
puts $out [format "setup %.4f" [sta::worst_slack -max]]
puts $out [format "hold %.4f" [sta::worst_slack -min]]
close $out
exit $failed
