source $::env(FLOW_DIR)/common.tcl

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# synthesis buffers go before the core is sized, so that first placement sees the same cells
remove_buffers

set block [ord::get_db_block]
set site [find_site $::env(PLACE_SITE)]
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]

# standard-cell area, flops counted at their scan twin's size, in all and by band
set cell_area 0.0
set band_cell_area [lrepeat [llength $::env(BAND_UNITS)] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set band 0
  foreach patterns $::env(BAND_UNITS) {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lset band_cell_area $band [expr {[lindex $band_cell_area $band] + $area}]
        break
      }
    }
    incr band
  }
}

# memory column, listed from north to south as pattern and orientation
set column {}
foreach {pattern orientation} $::env(SRAM_COLUMN) {
  lappend column [list [find_instance $::env(SRAM_MASTERS) $pattern] $orientation]
}
if {[llength $column] != [llength [macro_instances]]} {
  error "SRAM_COLUMN places [llength $column] of [llength [macro_instances]] macros"
}

# pins down (R0) above pins up (MX) enclose a band, pins up above pins down stand back to back
set halo_west $::env(MACRO_HALO_WEST)
set halo_pin $::env(MACRO_HALO_PIN)
set pair_gap $::env(MACRO_PAIR_GAP)
set column_width 0.0
set column_height 0.0
set bands 0
set previous ""
foreach entry $column {
  lassign $entry inst orientation
  set master [$inst getMaster]
  set column_width [expr {max($column_width, [dbu [$master getWidth]] + $halo_west)}]
  set column_height [expr {$column_height + [dbu [$master getHeight]]}]
  if {$previous eq "R0" && $orientation eq "MX"} {
    set column_height [expr {$column_height + 2 * $halo_pin}]
    incr bands
  } elseif {$previous eq "MX" && $orientation eq "R0"} {
    set column_height [expr {$column_height + $pair_gap}]
  } elseif {$previous ne ""} {
    error "macros at [$inst getName] neither face each other nor stand back to back"
  }
  set previous $orientation
}

# core from the utilization of the area left beside and between the macros
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set free_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt(($free_area + $column_width * $column_height) / $aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]

# The outline handed to the chip stays as it was frozen, so a later netlist only fills it
# a little more or less. One that needs a larger core at the utilization target stops here.
if {$::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) frozen_width frozen_height
  if {$core_width > $frozen_width || $core_height > $frozen_height} {
    error [format "core of %.2f x %.2f um at %s %% utilization exceeds the frozen %.2f x %.2f um" \
      $core_width $core_height $::env(CORE_UTILIZATION) $frozen_width $frozen_height]
  }
  puts [format "core of %.2f x %.2f um at the utilization target, frozen at %.2f x %.2f um" \
    $core_width $core_height $frozen_width $frozen_height]
  set core_width $frozen_width
  set core_height $frozen_height
}
if {$core_width < $column_width + $::env(MIN_LOGIC_COLUMN)} {
  error "core of $core_width um leaves the west logic column under $::env(MIN_LOGIC_COLUMN) um"
}

# band heights in proportion to the area of the units that face the band's SRAM pins
if {[llength $::env(BAND_UNITS)] != $bands} {
  error "BAND_UNITS lists [llength $::env(BAND_UNITS)] bands, the column has $bands"
}
set band_space [expr {$core_height - $column_height}]
set band_units_area [tcl::mathop::+ {*}$band_cell_area]
if {$band_units_area <= 0.0} {
  error "no cells match BAND_UNITS"
}
set band_heights {}
foreach area $band_cell_area {
  set height [expr {floor($band_space * $area / $band_units_area / $row_height) * $row_height}]
  if {$height < $::env(MIN_BAND_HEIGHT)} {
    error "band of $height um, under $::env(MIN_BAND_HEIGHT) um"
  }
  lappend band_heights $height
}

# the core's corner on the site and row grid
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $::env(TRACKS_TCL)

# macros flush with the east edge, bands from north to south
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set column_left [expr {$core_right - $column_width}]
set regions [list [list west_column $core_left $core_bottom $column_left $core_top]]
set cursor $core_top
set previous ""
set band 0
set band_report {}
foreach entry $column {
  lassign $entry inst orientation
  set master [$inst getMaster]
  set width [dbu [$master getWidth]]
  set height [dbu [$master getHeight]]
  if {$previous eq "R0"} {
    set band_top [expr {$cursor - $halo_pin}]
    set band_bottom [expr {$band_top - [lindex $band_heights $band]}]
    set cursor [expr {$band_bottom - $halo_pin}]
    set band_area [expr {($core_right - $column_left) * ($band_top - $band_bottom)}]
    lappend band_report [format "band %d: y %.2f to %.2f um, %.2f um high, its units %.0f um2 (%.1f %% of the band)" \
      $band $band_bottom $band_top [lindex $band_heights $band] [lindex $band_cell_area $band] \
      [expr {100.0 * [lindex $band_cell_area $band] / $band_area}]]
    lappend regions [list band_$band $column_left $band_bottom $core_right $band_top]
    set fill [expr {100.0 * [lindex $band_cell_area $band] / $band_area}]
    if {$fill > $::env(CORE_UTILIZATION)} {
      error [format "band %d: its units fill %.1f %%, over the %s %% utilization" $band $fill $::env(CORE_UTILIZATION)]
    }
    incr band
  } elseif {$previous eq "MX"} {
    set cursor [expr {$cursor - $pair_gap}]
  }
  set x [expr {$core_left + floor(($core_right - $core_left - $width) / $site_width) * $site_width}]
  set y [expr {$core_bottom + floor(($cursor - $height - $core_bottom) / $row_height) * $row_height}]
  if {$y < $core_bottom} {
    set y $core_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set cursor $y
  set previous $orientation
}

# halos kept free of cells: west side, pin side toward the band, gap between pairs
foreach entry $column {
  lassign $entry inst orientation
  set box [$inst getBBox]
  set x1 [expr {max($core_left, [dbu [$box xMin]] - $halo_west)}]
  set x2 $core_right
  set y1 [expr {max($core_bottom, [dbu [$box yMin]] - ($orientation eq "R0" ? $halo_pin : $pair_gap))}]
  set y2 [expr {min($core_top, [dbu [$box yMax]] + ($orientation eq "MX" ? $halo_pin : $pair_gap))}]
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
}
cut_rows -halo_width_x $halo_west -halo_width_y $halo_pin

# the west column and the bands, for the utilization reports of later stages
odb::dbStringProperty_create $block utilization_regions $regions

# Pins sit in the north-west corner, half on the west edge and half on the north edge,
# so that at the top no channel mouth takes a whole partition's pins. Each edge holds one
# ordered group: the sample bus, the channel bus and the coefficient and verdict pins on
# the west edge from south to north, the ring and scan pins on the north edge from west
# to east.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}
set clock_pins [pin_names $::env(CLOCK_PINS)]
set west_pins {}
foreach name [pin_names $::env(PINS_WEST)] {
  if {$name ni $clock_pins} {
    lappend west_pins $name
  }
}
set north_pins {}
foreach name [pin_names $::env(PINS_NORTH)] {
  if {$name ni $clock_pins} {
    lappend north_pins $name
  }
}
set all_ports [get_ports *]
if {[llength $clock_pins] + [llength $west_pins] + [llength $north_pins] != [llength $all_ports]} {
  error "pin groups cover [expr {[llength $clock_pins] + [llength $west_pins] + [llength $north_pins]}] of [llength $all_ports] ports"
}
set corner $::env(PIN_CORNER_AVOIDANCE)
set west_top [expr {$die_height - $corner}]
set west_bottom [expr {$west_top - $::env(PIN_WEST_SPAN)}]
set north_left $corner
set north_right [expr {$north_left + $::env(PIN_NORTH_SPAN)}]

# Clock pins on Metal5 at double width let the trunk leave the pin at its own width and
# layer. They stand at the given fractions of the west group's span from its south end.
set clock_layer [[ord::get_db_tech] findLayer $::env(CLOCK_PIN_LAYER)]
set clock_width [expr {2 * [dbu [$clock_layer getWidth]]}]
set clock_length [expr {4 * $clock_width}]
foreach name $clock_pins fraction $::env(CLOCK_PIN_PLACES) {
  set y [expr {round(($west_bottom + $fraction * ($west_top - $west_bottom)) / $row_height) * $row_height}]
  place_pin -pin_name $name -layer $::env(CLOCK_PIN_LAYER) -location [list [expr {$clock_length / 2}] $y] \
    -pin_size [list $clock_length $clock_width] -force_to_die_boundary
}

# Metal5 beside each clock pin is blocked out to the trunk's spacing, so that the top's
# trunk can land on the pin at its own width. The blockage stands off the pin by the
# layer's own spacing, within which no other net comes anyway. The abstract leaves the
# pin and this area open.
set clearance [expr {2 * [$clock_layer getSpacing]}]
set standoff [$clock_layer findV55Spacing [um $clock_width] [um $clock_length]]
foreach name $clock_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [$box xMin]
      set x2 [$box xMax]
      odb::dbObstruction_create $block $clock_layer $x1 [expr {[$box yMax] + $standoff}] \
        $x2 [expr {[$box yMax] + $clearance}]
      odb::dbObstruction_create $block $clock_layer $x1 [expr {[$box yMin] - $clearance}] \
        $x2 [expr {[$box yMin] - $standoff}]
    }
  }
}

set_io_pin_constraint -pin_names $west_pins -region left:$west_bottom-$west_top -group -order
set_io_pin_constraint -pin_names $north_pins -region top:$north_left-$north_right -group -order
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(PIN_MIN_DISTANCE) -min_distance_in_tracks

save_stage 1_floorplan

write_report floorplan.txt [join [list \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height] \
  [format "standard cells %.0f um2 with scan, macro column %.2f x %.2f um" $cell_area $column_width $column_height] \
  [format "utilization of the free core %.1f %%" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $column_width * $column_height)}]] \
  {*}$band_report \
  [format "pins %d on the west edge, y %.2f to %.2f um, %d on the north edge, x %.2f to %.2f um, clocks on %s" \
    [expr {[llength $west_pins] + [llength $clock_pins]}] $west_bottom $west_top [llength $north_pins] \
    $north_left $north_right $::env(CLOCK_PIN_LAYER)]] \n]
