source $::env(FLOW_DIR)/route_common.tcl

set ::clock_tree_built 1
load_checkpoint $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc place_diode {net name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIODE_CELL)] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $::env(DIODE_PIN)] connect $net
}

# A partition's abstract carries no antenna areas, so a diode stands beside each of its
# signal inputs, and at the top beside each gate that a partition drives. Inserted cells
# are numbered rather than named after ports or pins, whose brackets the parasitics
# readers take apart differently.
set diodes 0
if {$::env(EDGE_DIODES)} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [um 2])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [um 4])}]
    place_diode $net input_diode_$diodes $x $y
    incr diodes
  }
}
if {[info exists ::env(PARTITION_MASTER)] && $::env(PARTITION_MASTER) ne ""} {
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    foreach output [$partition getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        place_diode $net partition_load_diode_$diodes {*}[$inst getLocation]
        incr diodes
      }
    }
  }
}
if {$diodes} {
  puts "diodes placed: $diodes"
  global_connect
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  check_placement -verbose
}

# Free sites beside the tree's buffers let the wide trunk wires drop onto their pins.
set trunks [assign_trunk_rules]
set padded [lmap inst [trunk_cells $trunks] {$inst getName}]
set_placement_padding -instances $padded -left $::env(TRUNK_PADDING) -right $::env(TRUNK_PADDING)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
check_placement -verbose

# signal and trunk layers, with capacity kept back where the tracks crowd
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TRUNK_MIN_LAYER)-$::env(TRUNK_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $::env(RESULTS_DIR)/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_before

# repair on global routes, rerouting the nets that it touched
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental

# Nets that the reroute led round the macros break their slew limits, so the limits
# are repaired once more on the new routes, and hold after them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/8_congestion_repaired.rpt

repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
source $::env(FLOW_DIR)/trunk_pins.tcl
build_trunk_stacks [assign_trunk_rules]

save_checkpoint 8_global_route
estimate_parasitics -global_routing
report_corners 8_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/reports/8_global_route.limits.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/8_global_route.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(RESULTS_DIR)/reports/8_global_route.hold.txt
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  exit
}

detailed_route -output_drc $::env(RESULTS_DIR)/reports/8_route.drc.rpt -verbose 1

# Limits, setup and hold are repaired once more on extracted wires, where the long
# nets round the macros and the SRAMs' hold read worse than on global routes, and the
# touched nets are routed again. The slew margin stays, because on long nets the flow
# reads slews up to a tenth under sign-off's (0.85 against 0.99 ns on the top's SRAM
# disable net).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_route.spef
read_spef $::env(RESULTS_DIR)/8_route.spef
report_corners 8_route_extracted
global_route -start_incremental
repair_limits -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/reports/8_route.drc.rpt -verbose 1

check_antennas -report_file $::env(RESULTS_DIR)/reports/8_route.antenna.txt
save_checkpoint 8_route
