set corner $::env(CLOCK_CORNER)
set role $::env(CLOCK_ROLE)
set out_path $::env(CLOCK_TABLE)
set blocks $::env(CLOCK_BLOCK_INSTANCES)

foreach path [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_NETLISTS) $::env(CLOCK_TOP_SPEF) $::env(CLOCK_BLOCK_SPEF) \
  $::env(CLOCK_SDC)] {
  if {![file readable $path]} {
    puts "CLOCK INSERTION FAIL: $corner: missing input $path"
    exit 1
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(CLOCK_THREADS)
}

# both levels flat at one corner, each copy of the partition with its own parasitics
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_TOP_SPEF)
foreach instance $blocks {
  read_spef -path $instance $::env(CLOCK_BLOCK_SPEF)
}

# The functional mode's clocks and case analysis. The grade's derates are taken off again, so
# the figures are the trees' own delays at this corner.
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# each register's clock pin, by instance, and its level
set levels [dict create]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach instance $blocks {
    if {[string match $instance/* $name]} {
      set level partitions
    }
  }
  dict set clock_pins [get_full_name [$pin instance]] $pin
  dict set levels $name $level
}

set out [open $out_path w]
puts $out "corner $corner"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts "CLOCK INSERTION FAIL: $corner: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set kind [expr {[get_property [$pin instance] is_memory] ? "memories" : "registers"}]
    dict lappend groups "[dict get $levels [get_full_name $pin]] $kind" [list $early $late]
  }
  if {![dict size $groups]} {
    puts "CLOCK INSERTION FAIL: $corner: $clock_name reaches no register"
    exit 1
  }
  foreach key [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $key]
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] \
      / [llength $arrivals]}]
    puts $out [format "sinks %s %s %d %.4f %.4f %.4f" $clock_name $key [llength $arrivals] $earliest $latest $mean]
  }

  # registers that the clock's ports reach, against the mean of the top's own registers
  set ports [get_ports -quiet [dict get $::env(CLOCK_PORTS) $clock_name]]
  set inputs [lsearch -all -inline -exact -index 1 [lmap port $ports {list $port [get_property $port direction]}] input]
  set outputs [lsearch -all -inline -exact -index 1 [lmap port $ports {list $port [get_property $port direction]}] output]
  set ends {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from [lmap pair $inputs {lindex $pair 0}] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to [lmap pair $outputs {lindex $pair 0}] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
      lappend ends [get_property $path startpoint]
    }
  }
  set reached [dict create]
  foreach end $ends {
    set instance [get_full_name [$end instance]]
    if {[dict exists $clock_pins $instance]} {
      dict set reached $instance [dict get $clock_pins $instance]
    }
  }
  if {![dict size $reached]} {
    puts "CLOCK INSERTION FAIL: $corner: the ports of $clock_name reach no register"
    exit 1
  }
  set times [lmap pin [dict values $reached] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  puts $out [format "ports %s %d %d %.4f %.4f" $clock_name [llength $ports] [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
puts "CLOCK INSERTION PASS: $corner in $out_path"
