source $::env(FLOW_DIR)/route_common.tcl

set ::clock_tree_built 1
load_checkpoint $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

file mkdir $::env(RESULTS_DIR)/reports
set ::eco_new {}
set ::eco_touched [dict create]
set ::eco_ties 0
set ::eco_scan {}
set ::eco_swept 0

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [dbu [$box xCenter]] [dbu [$box yCenter]]]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The database keeps a bracket in an instance name escaped, as read from the netlist, and
# the netlist and parasitics written from it name the instance so.
proc db_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] \[ \\\[ \] \\\]} $name]
}

# edits that the generated script calls
proc eco_cell {name master_name x y} {
  set name [db_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_new $name
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# A cell that synthesis kept, such as a clock gate, stays under dont_touch but for the
# moment of its new connection.
proc eco_connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [find_iterm $inst $pin]
  touch [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}

proc eco_pin_net {inst_name pin} {
  set net [[find_iterm [find_inst $inst_name] $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  return $net
}

proc eco_port_net {name bit width} {
  set port [expr {$width > 1 ? "$name\[$bit\]" : $name}]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port net $port"
  }
  return [$bterm getNet]
}

# Of the nets that carry a signal through plain buffers, the one whose driver stands
# nearest, so that a new load does not pull a long wire from the source.
proc eco_near {net x y} {
  if {[$net getSigType] eq "CLOCK"} {
    return $net
  }
  set best $net
  set best_distance 1e12
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [load_count $current] < 12} {
      lassign [inst_center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

proc eco_tie {value x y} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set name "$::env(ECO_PREFIX)_tie_$::eco_ties"
  incr ::eco_ties
  set inst [eco_cell $name $master $x $y]
  set net [eco_net "${name}_net"]
  [find_iterm $inst $pin] connect $net
  return $net
}

proc eco_reconnect {inst_name pin net} {
  eco_connect $inst_name $pin $net
}

proc eco_port_source {name bit width net} {
  error "eco: output port $name\[$bit\] changes its logic, which this stage does not rewire"
}

# A new register takes the clock leaf of a near register on the same clock, and joins
# the scan chain just ahead of it. A register whose scan input comes from the flop that
# also drives its data is a synchronizer's second stage, which must follow its first
# stage at once, so the new register goes ahead of another one.
proc eco_clock_and_scan {name peers} {
  set flop [find_inst $name]
  set follower ""
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    if {![is_scan_flop [[$peer getMaster] getName]]} {
      continue
    }
    set scan_net [[find_iterm $peer SCD] getNet]
    set data_net [[find_iterm $peer D] getNet]
    if {$scan_net eq "NULL" || [[find_iterm $peer CLK] getNet] eq "NULL"} {
      continue
    }
    set scan_driver [driver_inst $scan_net]
    if {$data_net ne "NULL" && $scan_driver ne "" && $scan_driver eq [driver_inst $data_net]} {
      continue
    }
    set follower $peer
    break
  }
  if {$follower eq ""} {
    error "eco: no scan flop on the clock of $name to go ahead of"
  }
  set clock_net [clock_leaf $flop $peers]
  [find_iterm $flop CLK] connect $clock_net
  touch $clock_net
  set scan_in [[find_iterm $follower SCD] getNet]
  [find_iterm $flop SCD] connect $scan_in
  [find_iterm $flop SCE] connect [[find_iterm $follower SCE] getNet]
  touch [[find_iterm $follower SCE] getNet]
  touch $scan_in
  set output [[find_iterm $flop Q] getNet]
  [find_iterm $follower SCD] disconnect
  [find_iterm $follower SCD] connect $output
  touch $output
  lappend ::eco_scan "$name ahead of [$follower getName] on [$clock_net getName]"
}

# The library allows a clock buffer eight loads. A new register takes the nearest leaf
# of its clock with a load to spare. Where none stands near, a copy of a near leaf's
# buffer beside the register is fed from the net that feeds that buffer, so that the new
# leaf has as many buffers above it as the others; where every such net is full, the
# nearest leaf with a load to spare is taken, however far. No new buffer drives another,
# so the ECO draws no new trunk.
set ::eco_leaf_fanout 8
set ::eco_leaf_reach 150
set ::eco_clock_buffers 0
set ::eco_new_leaves {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# the clock port at the root of a clock net, and the clock gates on the way to it
proc clock_root {net} {
  set gates {}
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [concat [$bterm getName] $gates]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
    }
    set net [input_net $driver]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# a trunk feeds further buffers of the tree, whose pins alone have the trunk's via stacks
proc is_trunk {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [clock_cell [$master getName]])} {
      return 1
    }
  }
  return 0
}

proc clock_leaf {flop peers} {
  lassign [inst_center $flop] x y
  set root [clock_root [[find_iterm [find_inst [lindex $peers 0]] CLK] getNet]]
  if {$root eq ""} {
    error "eco: no clock port above the leaf of [lindex $peers 0]"
  }
  foreach leaf $::eco_new_leaves {
    lassign $leaf net lx ly leaf_root
    if {$leaf_root eq $root && abs($lx - $x) + abs($ly - $y) <= $::eco_leaf_reach
        && [load_count $net] < $::eco_leaf_fanout} {
      return $net
    }
  }
  set leaves {}
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    set net [[find_iterm $peer CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $leaves $net] >= 0} {
      continue
    }
    lappend leaves $net
    lassign [inst_center $peer] px py
    if {abs($px - $x) + abs($py - $y) <= $::eco_leaf_reach && [load_count $net] < $::eco_leaf_fanout
        && ![is_trunk $net]} {
      return $net
    }
  }

  # a copy of a near leaf's buffer on the net above it
  foreach leaf $leaves {
    set buffer [net_driver $leaf]
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [input_net $buffer]
    if {$parent eq "" || [load_count $parent] >= $::eco_leaf_fanout} {
      continue
    }
    set name "$::env(ECO_PREFIX)_clkbuf_$::eco_clock_buffers"
    incr ::eco_clock_buffers
    set copy [eco_cell $name [[$buffer getMaster] getName] $x $y]
    set output [eco_net "${name}_net"]
    $output setSigType CLOCK
    [find_iterm $copy A] connect $parent
    [find_iterm $copy X] connect $output
    touch $parent
    lappend ::eco_new_leaves [list $output $x $y $root]
    return $output
  }

  # the nearest leaf of the same clock with a load to spare, however far
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] >= $::eco_leaf_fanout || [is_trunk $net]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_flop [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || [clock_root $net] ne $root} {
      continue
    }
    set buffer [net_driver $net]
    if {$buffer eq ""} {
      continue
    }
    lassign [inst_center $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with a load to spare for [$flop getName]"
  }
  return $best
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# a removed register leaves the chain, its follower taking its scan input
proc eco_remove_register {name} {
  set flop [find_inst $name]
  set output [[find_iterm $flop Q] getNet]
  set scan_in [[find_iterm $flop SCD] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $scan_in
      touch $scan_in
    }
  }
  foreach iterm [$flop getITerms] {
    touch [$iterm getNet]
  }
  lappend ::eco_scan "$name removed"
  odb::dbInst_destroy $flop
}

# a register whose kind of flop changed in the RTL takes the new netlist's name
proc eco_rename {name new_name} {
  if {![[find_inst $name] rename [db_name $new_name]]} {
    error "eco: cannot rename $name to $new_name"
  }
}

# logic that drives nothing is taken out, round after round
proc eco_sweep {} {
  set block [ord::get_db_block]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_filler $master] || [is_scan_flop [$master getName]]
          || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [load_count $net] > 0} {
          set used 1
        }
      }
      if {$outputs == 0 || $used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr ::eco_swept
      set changed 1
    }
  }

  # diodes left on nets that nothing drives any more, and empty nets
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {$driven} {
      continue
    }
    set diodes_only 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
        set diodes_only 0
      }
    }
    if {!$diodes_only} {
      continue
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr ::eco_swept
    }
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# start: where every cell stands, before the fill comes out
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![is_filler [$inst getMaster]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
remove_fillers

# the routing layers and trunk rules of the routing stage, which the database does not keep
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TRUNK_MIN_LAYER)-$::env(TRUNK_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(FLOW_DIR)/trunk_pins.tcl
assign_trunk_rules

# A trunk whose wires were taken off lost its pin stacks with them; they are drawn again
# before the router reaches it.
proc restack_trunks {} {
  lassign [clock_network] network trunks
  set bare {}
  foreach net $trunks {
    if {[dict exists $::eco_touched [$net getName]] && [$net getWire] eq "NULL"} {
      lappend bare $net
    }
  }
  if {[llength $bare]} {
    build_trunk_stacks $bare
  }
}

# the next scan flop on a net, through the buffers and hold delays on the way
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $master]} {
        return $inst
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# a new register of a fenced unit joins the fence of the register given
proc eco_join {name peer} {
  set group [[find_inst $peer] getGroup]
  if {$group ne "NULL"} {
    $group addInst [find_inst $name]
  }
}

# A register moved away from its copies leaves its scan chain and clock leaf, and joins
# those of the registers near its new place, as a new register does.
set ::eco_moved {}
proc eco_move_register {name x y peers} {
  upvar #0 start_places places
  set flop [find_inst $name]
  set scan_in [[find_iterm $flop SCD] getNet]
  set next [scan_successor [[find_iterm $flop Q] getNet]]
  if {$next ne ""} {
    set next_scan [find_iterm $next SCD]
    touch [$next_scan getNet]
    $next_scan disconnect
    $next_scan connect $scan_in
    touch $scan_in
  }
  foreach pin {SCD SCE CLK} {
    set iterm [find_iterm $flop $pin]
    touch [$iterm getNet]
    $iterm disconnect
  }
  foreach iterm [$flop getITerms] {
    touch [$iterm getNet]
  }
  $flop setLocation [um $x] [um $y]
  dict unset places [$flop getName]
  set group [[find_inst [lindex $peers 0]] getGroup]
  if {$group ne "NULL" && [$flop getGroup] eq "NULL"} {
    $group addInst $flop
  }
  eco_clock_and_scan $name $peers
  lappend ::eco_moved $name
}

# A register farther than ECO_FAR_SINKS um from the buffer of its clock leaf moves to the
# nearest leaf of its clock with a load to spare whose buffer stands within the leaf reach,
# or else to a copy of a near leaf's buffer beside it, because so long a leaf wire breaks
# the clock slew limit at the typical corner once the routing around it changes.
set ::eco_rehung {}
proc copy_near_leaf {flop root} {
  lassign [inst_center $flop] x y
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [is_trunk $net] || [clock_root $net] ne $root} {
      continue
    }
    set buffer [net_driver $net]
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [input_net $buffer]
    if {$parent eq "" || [load_count $parent] >= $::eco_leaf_fanout} {
      continue
    }
    lassign [inst_center $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance <= $::eco_leaf_reach && $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf near [$flop getName] to copy"
  }
  set parent [input_net $best]
  set name "$::env(ECO_PREFIX)_clkbuf_$::eco_clock_buffers"
  incr ::eco_clock_buffers
  set copy [eco_cell $name [[$best getMaster] getName] $x $y]
  set output [eco_net "${name}_net"]
  $output setSigType CLOCK
  [find_iterm $copy A] connect $parent
  [find_iterm $copy X] connect $output
  touch $parent
  return $output
}

proc rehang_far_sinks {limit} {
  set block [ord::get_db_block]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [is_trunk $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [inst_center $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_scan_flop [[$inst getMaster] getName]]} {
        continue
      }
      lassign [inst_center $inst] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $inst $net]
      }
    }
  }
  foreach entry $far {
    lassign $entry flop old_net
    lassign [inst_center $flop] x y
    set root [clock_root $old_net]
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
      if {$net eq $old_net || [$net getSigType] ne "CLOCK" || [load_count $net] >= $::eco_leaf_fanout
          || [is_trunk $net] || [clock_root $net] ne $root} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [inst_center $driver] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance <= $::eco_leaf_reach && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [copy_near_leaf $flop $root]
    }
    set clock_pin [find_iterm $flop CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    touch $old_net
    touch $best
    lappend ::eco_rehung "[$flop getName] from [$old_net getName] to [$best getName]"
  }
}

global_route -start_incremental

# the edits
source $::env(ECO_SCRIPT)
eco_sweep
if {[info exists ::env(ECO_FAR_SINKS)] && $::env(ECO_FAR_SINKS) ne ""} {
  rehang_far_sinks $::env(ECO_FAR_SINKS)
}

# Only the new and repaired cells move: every other cell is held where it stands while
# they are legalized into free sites near their targets.
proc legalize_new {start_places} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
global_connect
legalize_new $start_places

# Limits are repaired on placement estimates, which hold only for the new nets; setup
# and hold wait for extracted wires, since on estimates the repairs resize and buffer
# paths that met on the routed database.
estimate_parasitics -placement
repair_limits -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
global_connect
legalize_new $start_places
check_placement -verbose

# Where ECO_PLACED_MARGIN is set, the new logic is repaired for setup on placement estimates,
# with every cell of the start held. On extracted wires the repair changes only a few cells
# at a time, and a new cone as deep as a counter's stays as synthesis built it. Cones are
# not rebuilt, so that the repair only sizes and buffers, as ECO 1's repairs did.
if {[info exists ::env(ECO_PLACED_MARGIN)] && $::env(ECO_PLACED_MARGIN) ne ""} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]
  repair_timing -setup -setup_margin $::env(ECO_PLACED_MARGIN) -skip_remap
  unset_dont_touch [get_cells $held]
  global_connect
  legalize_new $start_places
  check_placement -verbose
}

# nets whose pins changed or moved lose their wires and are routed again
proc destroy_touched_wires {start_places} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler [$inst getMaster]]} {
      continue
    }
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
set rerouted_nets [dict keys $::eco_touched]
destroy_touched_wires $start_places
set rerouted_nets [lsort -unique [concat $rerouted_nets [dict keys $::eco_touched]]]
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/eco_congestion.rpt
restack_trunks
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
legalize_new $start_places
detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_route.drc.rpt -verbose 1

# The kit's extraction is nominal. With ECO_CAP_SCALE set, each corner's scenes take that
# corner's capacitance, as sign-off's extraction does, so that the repairs aim where
# sign-off reads.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  if {![info exists ::env(ECO_CAP_SCALE)] || $::env(ECO_CAP_SCALE) eq ""} {
    read_spef $nominal
    return
  }
  set input [open $nominal]
  set text [read $input]
  close $input
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "eco: no capacitance unit of 1 PF in $nominal"
    }
    set path $::env(RESULTS_DIR)/$name.$corner.spef
    set output [open $path w]
    puts -nonewline $output $scaled
    close $output
    foreach {mode sdc} $::env(MODE_SDC_FILES) {
      read_spef -corner ${mode}_$corner $path
    }
  }
}

# setup and hold on extracted wires, and the touched nets routed again
read_extracted eco_route
report_corners eco_route_extracted
# the second round reroutes only what it changes itself
set round_places [dict create]
foreach inst [$block getInsts] {
  if {![is_filler [$inst getMaster]]} {
    dict set round_places [$inst getName] [$inst getLocation]
  }
}
set ::eco_touched [dict create]
global_route -start_incremental
repair_limits -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
legalize_new $round_places
destroy_touched_wires $round_places
set rerouted_nets [lsort -unique [concat $rerouted_nets [dict keys $::eco_touched]]]
set rerouted [llength $rerouted_nets]
global_route -end_incremental
restack_trunks
detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_route.drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/reports/eco_route.antenna.txt

# Where ECO_LIMITS_LAST is set, slew and load are repaired once more on the wires of the
# second round, since its timing repair and routing can leave a new net of the ECO over
# its limit at sign-off's capacitance.
if {[info exists ::env(ECO_LIMITS_LAST)] && $::env(ECO_LIMITS_LAST) ne ""} {
  read_extracted eco_limits
  set round_places [dict create]
  foreach inst [$block getInsts] {
    if {![is_filler [$inst getMaster]]} {
      dict set round_places [$inst getName] [$inst getLocation]
    }
  }
  set ::eco_touched [dict create]
  global_route -start_incremental
  repair_limits -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  global_connect
  legalize_new $round_places
  destroy_touched_wires $round_places
  set rerouted_nets [lsort -unique [concat $rerouted_nets [dict keys $::eco_touched]]]
  set rerouted [llength $rerouted_nets]
  global_route -end_incremental
  restack_trunks
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_limits.drc.rpt -verbose 1
}

# trunk pieces that the router drew anew are mended as in the finish stage
source $::env(FLOW_DIR)/trunk_eco.tcl
if {[info exists ::env(ECO_TRUNK_FENCES)] && $::env(ECO_TRUNK_FENCES) ne ""} {
  set ::trunk_fence_lifts 1
}
for {set round 1} {$round <= 4} {incr round} {
  if {![llength [trunk_eco $::env(TRUNK_RULE) {Metal4 Metal5} 1]]} {
    break
  }
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/eco_trunk.drc.rpt -verbose 0
  remove_fences
}
trunk_eco $::env(TRUNK_RULE) {Metal4 Metal5} 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set report {}
lappend report "cells created by the patch: [llength $::eco_new]"
lappend report "cells swept: $::eco_swept"
lappend report "nets rerouted: $rerouted"
if {[llength $::eco_moved]} {
  lappend report "registers moved: [llength $::eco_moved]"
}
foreach line $::eco_scan {
  lappend report "scan: $line"
}
foreach line $::eco_rehung {
  lappend report "clock: $line"
}
write_report eco.txt [join $report \n]

# chains after the edits, in the scan stitch's report form
proc chain_report {start_report} {
  set block [ord::get_db_block]
  set clocks [dict create]
  set in [open $start_report]
  foreach line [split [read $in] \n] {
    if {[regexp {^chain (\d+): (\S+),} $line -> index clock]} {
      dict set clocks $index $clock
    }
  }
  close $in
  set lines {}
  dict for {index clock} $clocks {
    set bterm [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    if {$bterm eq "NULL"} {
      error "eco: no port $::env(SCAN_IN_PORT)\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    while {$net ne "NULL"} {
      set next [scan_successor $net]
      if {$next eq ""} {
        break
      }
      if {[llength $flops] > 100000} {
        error "eco: chain $index does not end"
      }
      lappend flops [$next getName]
      set net [[$next findITerm Q] getNet]
    }
    lappend lines [format "chain %d: %s, %d flops, %s to %s" $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
  }
  write_report scan_chains.txt [join $lines \n]
}
chain_report $::env(ECO_START_CHAINS)

save_checkpoint 9_final
write_verilog $::env(RESULTS_DIR)/9_final.v

check_antennas -report_file $::env(RESULTS_DIR)/reports/9_final.antenna.txt
check_wiring
drt::check_drc -output_file $::env(RESULTS_DIR)/reports/9_final.drc.rpt

read_extracted 9_final
report_corners 9_final
if {[info exists ::env(ECO_CAP_SCALE)] && $::env(ECO_CAP_SCALE) ne ""} {
  report_checks -path_delay max -scenes func_slow -group_path_count 100 -endpoint_path_count 1 -format end \
    -digits 4 > $::env(RESULTS_DIR)/reports/9_final.func_slow_endpoints.txt
}
report_clock_skew > $::env(RESULTS_DIR)/reports/9_final.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/9_final.limits.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/9_final.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/9_final.hold.txt
report_design_area
