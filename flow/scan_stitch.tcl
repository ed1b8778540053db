source $::env(FLOW_DIR)/common.tcl

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the scan output is tied low in the netlist: the port leaves the tie for the chain's last flop
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  set tie [driver_of $old]
  odb::dbNet_destroy $old
  if {$tie ne "NULL"} {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [dbu [$box xCenter]] [dbu [$box yCenter]]]
}

# flops by clock, from the constraints, so that gated and buffered clocks count
proc flops_by_clock {} {
  set domains [dict create]
  set seen [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![is_scan_flop [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        error "[$inst getName] is clocked by [dict get $seen [$inst getName]] and $name"
      }
      dict set seen [$inst getName] $name
      dict lappend domains $name $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      error "[$inst getName] has no clock"
    }
  }
  return [list $domains $seen]
}

# a synchronizer's first stage takes its data from another clock or a constant, and its
# second stage follows it at once in the chain, so that no chain ends on the first stage
proc scan_units {flops clock_of} {
  set follower [dict create]
  set taken [dict create]
  set first_stages [dict create]
  foreach flop $flops {
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set source [driver_of $data]
    set crossing 0
    if {$source ne "NULL"} {
      set source_name [$source getName]
      if {[dict exists $clock_of $source_name]} {
        set crossing [expr {[dict get $clock_of $source_name] ne [dict get $clock_of [$flop getName]]}]
      } elseif {![[$source getMaster] isBlock] && [llength [input_pins $source]] == 0} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    dict set first_stages [$flop getName] 1
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set next ""
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $clock_of [$inst getName]]
          && [dict get $clock_of [$inst getName]] eq [dict get $clock_of [$flop getName]]} {
        set next $inst
      }
    }
    if {$next ne ""} {
      dict set follower [$flop getName] $next
      dict set taken [$next getName] 1
    }
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $taken [$flop getName]]} {
      continue
    }
    set unit [list $flop]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
      lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    lappend units $unit
  }
  return [list $units [dict size $follower] $first_stages]
}

# the reset pin traced back through buffers and inverters: a tie cell or an open pin means no reset
proc has_reset {flop} {
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return 0
    }
    set inputs [input_pins $source]
    if {[llength $inputs] != 1} {
      return [expr {[llength $inputs] > 1}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# the last lone flop with a reset is moved to the end of its chain, because a chain that ends
# on a flop without one leaves scan_out unknown through reset.
proc end_on_reset {units first_stages} {
  for {set position [expr {[llength $units] - 1}]} {$position >= 0} {incr position -1} {
    set unit [lindex $units $position]
    if {[llength $unit] == 1 && ![dict exists $first_stages [[lindex $unit 0] getName]] && [has_reset [lindex $unit 0]]} {
      return [concat [lreplace $units $position $position] [list $unit]]
    }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# serpentine over rows of SCAN_ROW_BIN from north to south
proc serpentine {units} {
  set keyed {}
  set core [[ord::get_db_block] getCoreArea]
  set top [dbu [$core yMax]]
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set row [expr {int(($top - $y) / $::env(SCAN_ROW_BIN))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  lassign [flops_by_clock] domains clock_of
  set enable [port_net $::env(SCAN_ENABLE_PORT)]
  set report {}
  set total 0
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock indexes
    set indexes [split $indexes ,]
    if {![dict exists $domains $clock]} {
      error "no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    lassign [scan_units $flops $clock_of] units pairs first_stages
    set ordered [serpentine $units]

    # cut the order into chains of nearly equal length, never inside a unit
    set chains [llength $indexes]
    set target [expr {double([llength $flops]) / $chains}]
    set chain 0
    set members [dict create]
    set done 0
    foreach unit $ordered {
      if {$chain < $chains - 1 && $done + [llength $unit] / 2.0 > ($chain + 1) * $target} {
        incr chain
      }
      dict lappend members $chain $unit
      incr done [llength $unit]
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [lindex $indexes $chain]
      set chain_units [end_on_reset [dict get $members $chain] $first_stages]
      if {$chain_units eq ""} {
        error "chain $index on $clock holds no flop with a reset to end on"
      }
      set flops_in_chain [concat {*}$chain_units]
      if {[llength $flops_in_chain] > $::env(SCAN_MAX_LENGTH)} {
        error "chain $index on $clock holds [llength $flops_in_chain] flops"
      }
      set previous [port_net "$::env(SCAN_IN_PORT)\[$index\]"]
      foreach flop $flops_in_chain {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $enable
        set previous [net_of [$flop findITerm Q]]
      }
      drive_port "$::env(SCAN_OUT_PORT)\[$index\]" $previous
      lappend report [format "chain %d: %s, %d flops, %s to %s" $index $clock [llength $flops_in_chain] \
        [[lindex $flops_in_chain 0] getName] [[lindex $flops_in_chain end] getName]]
      incr total [llength $flops_in_chain]
    }
    lappend report "$clock: $pairs synchronizer stages kept ahead of their second stage"
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$total != $flops} {
    error "chains hold $total of $flops scan flops"
  }
  write_report scan_chains.txt [join $report \n]
}

# Each scan output reads 0 while scan_en is low. The gate stands beside the pin that drives
# the port, so that in the functional mode the long wire to the port neither toggles nor
# carries a path from a partition's last chain flop.
proc gate_scan_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_OUTPUT_GATE)]
  if {$master eq "NULL"} {
    error "no cell $::env(SCAN_OUTPUT_GATE)"
  }
  set enable [port_net $::env(SCAN_ENABLE_PORT)]
  set report {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^$::env(SCAN_OUT_PORT)\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      error "[$bterm getName] has no driver"
    }
    set box [$source getBBox]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]

    # the port keeps a net of its own name, or the netlist would join the two nets
    $bterm disconnect
    set named [$block findNet [$bterm getName]]
    if {$named eq $net} {
      $net rename "scan_chain_end_$index"
    } elseif {$named ne "NULL"} {
      if {[llength [$named getBTerms]] > 0} {
        error "net [$bterm getName] stands elsewhere"
      }
      $named rename "scan_out_tie_$index"
    }
    set gated [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $gated
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $gated
    $gate setLocation [$box xCenter] [$box yCenter]
    $gate setPlacementStatus PLACED
    lappend report [format "%s: gated beside %s/%s" [$bterm getName] [[$source getInst] getName] [[$source getMTerm] getName]]
  }
  if {[llength $report] == 0} {
    error "no scan output to gate"
  }
  write_report scan_output_gates.txt [join $report \n]
}

load_stage 4_place
read_constraints

stitch_scan_chains
if {[info exists ::env(SCAN_OUTPUT_GATE)]} {
  gate_scan_outputs
}

save_stage 5_scan_stitch
