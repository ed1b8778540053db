# sourced by flat_timing.tcl once the flat design is timed; late arrivals at each clock pin
set lines [list [format "%-10s %-10s %-9s %7s %9s %9s %9s %9s" clock level pins count earliest latest mean skew]]
set ideal {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {![get_property $clock is_propagated]} {
    lappend ideal $name
    continue
  }
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set level top
    foreach instance $::env(FLAT_BLOCK_INSTANCES) {
      if {[string match $instance/* [get_full_name $pin]]} {
        set level $instance
      }
    }
    set kind [expr {[get_property [$pin instance] is_memory] ? "memories" : "registers"}]
    dict lappend groups "$level $kind" [get_property $pin arrival_max_rise]
  }
  foreach key [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $key]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-10s %-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $name {*}$key [llength $arrivals] $earliest \
      $latest $mean [expr {$latest - $earliest}]]
  }
}
set out [open $report.clocks.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# an ideal clock has no tree to measure
if {[llength $ideal]} {
  puts "CLOCK REPORT FAIL: $mode $corner: no propagated tree on $ideal"
  exit 1
}
