proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set items {}
  set points [dict create]
  set layer NULL
  set type ROUTED
  set rule NULL
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op \
      $odb::dbWireDecoder_END_DECODE {
        break
      } \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set point {}
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set point [lrange [dict get $points [$decoder getJunctionValue]] 0 1]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          set next [$decoder getPoint]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {$point ne {} && [lrange $point 0 1] ne [lrange $next 0 1]} {
          lappend items [list segment $layer $type $rule $point $next]
        }
        set point $next
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lappend items [list via $layer $type $via [lrange $point 0 1]]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set point [lrange $point 0 1]
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_RECT {
        lappend items [list rect $layer $type [lrange $point 0 1] [$decoder getRect]]
      } \
      default {
        error "[$net getName]: wire op $op not handled"
      }
  }
  return $items
}

proc write_wire_items {net items} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item kind layer type
    switch $kind {
      segment {
        lassign $item kind layer type rule start end
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
        $encoder addPoint {*}$start
        $encoder addPoint {*}$end
      }
      via {
        lassign $item kind layer type via point
        $encoder newPath $layer $type
        $encoder addPoint {*}$point
        if {[string match *dbTechVia* $via]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $item kind layer type point rect
        $encoder newPath $layer $type
        $encoder addPoint {*}$point
        $encoder addRect {*}$rect
      }
    }
  }
  $encoder end
}

# shapes of an item as layer name and box
proc item_boxes {item} {
  set kind [lindex $item 0]
  if {$kind eq "segment"} {
    lassign $item kind layer type rule start end
    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
    set half [expr {$width / 2}]
    lassign $start x1 y1 ext1
    lassign $end x2 y2 ext2
    if {$ext1 eq ""} {
      set ext1 $half
    }
    if {$ext2 eq ""} {
      set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
      lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
      return [list [list [$layer getName] [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]]
    }
    return [list [list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]]
  }
  if {$kind eq "via"} {
    lassign $item kind layer type via point
    lassign $point x y
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
  }
  lassign $item kind layer type point rect
  lassign $point x y
  lassign $rect x1 y1 x2 y2
  return [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
}

proc boxes_overlap {a b margin} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b layer bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 + $margin && $bx1 <= $ax2 + $margin && $ay1 <= $by2 + $margin && $by1 <= $ay2 + $margin}]
}

# Shapes of other nets, of the grid, of pins and of blocks on the given layers near a box,
# with the net for routed wire. A cell with metal above Metal1 counts as solid over its
# outline.
proc shapes_near {skip window layers} {
  set block [ord::get_db_block]
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {$net eq $skip} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {[boxes_overlap $window [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0]} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            foreach via_box [$via getBoxes] {
              lappend shapes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] \
                [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $net]
            }
          } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![boxes_overlap $window [list - [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 0]} {
          continue
        }
        if {[$sbox isVia]} {
          foreach via_box [$sbox getViaBoxes] {
            lappend shapes [list [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] \
              [$via_box xMax] [$via_box yMax]]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq $skip} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set outline [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![boxes_overlap $window $outline 0]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend shapes {*}[block_metal $inst $skip $window $layers]
      continue
    }
    foreach layer [upper_metal_layers [$inst getMaster] $layers] {
      lappend shapes [lreplace $outline 0 0 $layer]
    }
  }
  return [lsearch -all -inline -regexp $shapes "^([join $layers |]) "]
}

# a pin of a hardened block as placed, on the given layers
proc block_pin_boxes {iterm layers} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# A block's metal, a partition's or an SRAM's, is that of its view: the obstructions, and
# the pins of other nets than the one skipped, as fixed shapes.
proc block_metal {inst skip window layers} {
  set transform [$inst getTransform]
  set shapes {}
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layers} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach iterm [$inst getITerms] {
    if {$skip eq "" || [$iterm getNet] ne $skip} {
      lappend shapes {*}[block_pin_boxes $iterm $layers]
    }
  }
  return [lmap shape $shapes {expr {[boxes_overlap $window $shape 0] ? $shape : [continue]}}]
}

proc upper_metal_layers {master layers} {
  global upper_metal_layers_of
  set name [$master getName]
  if {![info exists upper_metal_layers_of($name)]} {
    set found {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers && [$layer getName] ni $found} {
        lappend found [$layer getName]
      }
    }
    set upper_metal_layers_of($name) $found
  }
  return $upper_metal_layers_of($name)
}

# Shapes of others that come nearer to one of new than the spacing of their layer, given
# as a number or as the layer, whose table then gives it by width and run side by side.
proc spacing_conflicts {new others spacings} {
  set conflicts {}
  foreach box $new {
    lassign $box layer x1 y1 x2 y2
    set spacing [dict get $spacings $layer]
    foreach other $others {
      if {[lindex $other 0] ne $layer} {
        continue
      }
      lassign $other layer ox1 oy1 ox2 oy2
      set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
      set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
      set needed $spacing
      if {![string is integer -strict $spacing]} {
        set width [expr {max(min($x2 - $x1, $y2 - $y1), min($ox2 - $ox1, $oy2 - $oy1))}]
        set run [expr {max(min($x2, $ox2) - max($x1, $ox1), min($y2, $oy2) - max($y1, $oy1), 0)}]
        set needed [$spacing findV55Spacing $width $run]
      }
      if {$dx * $dx + $dy * $dy < $needed * $needed && $other ni $conflicts} {
        lappend conflicts $other
      }
    }
  }
  return $conflicts
}

# nets whose wires are in the way and may be routed again, or nothing if a fixed shape
# or a clock net is among them
proc nets_in_the_way {conflicts} {
  set nets {}
  foreach conflict $conflicts {
    set net [lindex $conflict 5]
    if {$net eq "" || [$net getSigType] ne "SIGNAL"} {
      return {}
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc point_on {item point} {
  lassign $point x y
  switch [lindex $item 0] {
    segment {
      lassign $item kind layer type rule start end
      lassign $start x1 y1
      lassign $end x2 y2
      return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
    }
    via {
      return [expr {[lindex $item 4] eq [list $x $y]}]
    }
    rect {
      return [expr {[lindex $item 3] eq [list $x $y]}]
    }
  }
}

proc item_layers {item} {
  if {[lindex $item 0] eq "via"} {
    set via [lindex $item 3]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[lindex $item 1] getName]]
}

# The router's way from a first via at a pin up to Metal4: the indices of the Metal2 and
# Metal3 items joined to it, the points where it lands on Metal4, and whether another
# pin shares it.
proc pin_access {items first} {
  set members [list $first]
  set landings {}
  set shared 0
  set frontier [list [list Metal2 [lindex $items $first 4]]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry layer point
    set index -1
    foreach item $items {
      incr index
      if {$index in $members || $layer ni [item_layers $item] || ![point_on $item $point]} {
        continue
      }
      switch [lindex $item 0] {
        segment {
          lappend members $index
          lappend frontier [list $layer [lrange [lindex $item 4] 0 1]] [list $layer [lrange [lindex $item 5] 0 1]]
        }
        via {
          set other [lsearch -inline -not -exact [item_layers $item] $layer]
          lappend members $index
          if {$other eq "Metal4"} {
            lappend landings [lindex $item 4]
          } elseif {$other eq "Metal1"} {
            set shared 1
          } else {
            lappend frontier [list $other [lindex $item 4]]
          }
        }
        rect {
          lappend members $index
        }
      }
    }
  }
  return [list $members [lsort -unique $landings] $shared]
}

proc bounding_window {boxes margin} {
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 1])}]
    set y1 [expr {min($y1, [lindex $box 2])}]
    set x2 [expr {max($x2, [lindex $box 3])}]
    set y2 [expr {max($y2, [lindex $box 4])}]
  }
  return [list - [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc um_point {point} {
  return [format "(%.3f %.3f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

proc union_area {boxes} {
  set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
  set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 2}] [lmap box $boxes {lindex $box 4}]]]
  set area 0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box layer bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} {
          set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

# shapes of the net that join the new ones on the same layer, directly or through others
proc joined_boxes {new own} {
  set joined $new
  set rest $own
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach box $rest {
      set touches 0
      foreach other $joined {
        if {[lindex $other 0] eq [lindex $box 0] && [boxes_overlap $other $box 0]} {
          set touches 1
          break
        }
      }
      if {$touches} {
        lappend joined $box
        set grown 1
      } else {
        lappend left $box
      }
    }
    set rest $left
  }
  return [list [lrange $joined [llength $new] end] $rest]
}

# A way into a pin that jogs on Metal2 or Metal3 is replaced by a via stack on the first
# via and a Metal4 wire at the trunk rule to the old landing. The stack keeps the
# router's vias and patches where their metal has the minimum area, and takes the kit's
# minimum-area vias otherwise. It must keep the layers' spacing, and the trunk rule's on
# Metal4, to everything around it. The net's own unjoined shapes are held to the layers'
# spacing alone, since the rule's spacing is kept from other nets.
proc lift_pin_access {net items first rule spacings rip} {
  set tech [ord::get_db_tech]
  set own_spacings [dict map {name spacing} $spacings {
    expr {[[$tech findLayer $name] getType] eq "ROUTING" ? [$tech findLayer $name] : $spacing}
  }]
  set metal2 [$tech findLayer Metal2]
  set metal3 [$tech findLayer Metal3]
  set metal4 [$tech findLayer Metal4]
  set metal4_rule [$rule getLayerRule $metal4]
  lassign [pin_access $items $first] members landings shared
  lassign [lindex $items $first] kind metal1 type via1 point

  # The router may stack up to Metal4 on the pin and again at the end of a Metal2 or Metal3
  # jog from it. The new stack takes the place of the first, so only the second needs the wire.
  set landings [lsearch -all -inline -not -exact $landings $point]
  if {$shared || [llength $landings] < 1 || [llength $landings] > 2} {
    return [list left "shared with another pin or [llength $landings] landings"]
  }
  set kept {}
  set rects {}
  set via2 [$tech findVia Via2_YX]
  set index -1
  foreach item $items {
    if {[incr index] ni $members} {
      lappend kept $item
    } elseif {[lindex $item 0] eq "rect"} {
      lappend rects $item
    } elseif {[lindex $item 0] eq "via" && [item_layers $item] eq "Metal2 Metal3" && [lindex $item 4] eq $point} {
      set via2 [lindex $item 3]
    }
  }
  set own {}
  foreach item $kept {
    lappend own {*}[item_boxes $item]
  }
  set via3 [list via $metal3 $type [$tech findVia Via3_XY] $point]

  # Metal4 to each landing, along first or across first. It starts at the stack with the
  # via's own extent, so that it adds no Metal4 beyond the landing's trunk where the two
  # lie in line. A pin that the trunk passes through, up from one landing and on to
  # another, gets a wire to both, in each pairing of their shapes.
  lassign [lsearch -inline -index 0 [item_boxes $via3] Metal4] layer vx1 vy1 vx2 vy2
  set wires [list {}]
  foreach landing $landings {
    set choices {}
    foreach corner [list [list [lindex $landing 0] [lindex $point 1]] [list [lindex $point 0] [lindex $landing 1]]] {
      set wire {}
      set from $point
      foreach to [list $corner $landing] {
        if {$to eq $from} {
          continue
        }
        if {$from eq $point} {
          set extent [expr {[lindex $to 1] == [lindex $from 1] ? ($vx2 - $vx1) / 2 : ($vy2 - $vy1) / 2}]
          lappend wire [list segment $metal4 $type $metal4_rule [concat $from $extent] $to]
        } else {
          lappend wire [list segment $metal4 $type $metal4_rule $from $to]
        }
        set from $to
      }
      if {$wire ni $choices} {
        lappend choices $wire
      }
    }
    set paired {}
    foreach wire $wires {
      foreach choice $choices {
        lappend paired [concat $wire $choice]
      }
    }
    set wires $paired
  }

  set stacks [list [list [list via $metal1 $type $via1 $point] [list via $metal2 $type $via2 $point] $via3]]
  set via1_area [$tech findVia [regsub {_s$} [$via1 getName] {}]_s]
  if {$via1_area eq "NULL"} {
    set via1_area $via1
  }
  foreach via2_area {Via2_YX_s Via2_XY_s} {
    lappend stacks [list [list via $metal1 $type $via1_area $point] \
      [list via $metal2 $type [$tech findVia $via2_area] $point] $via3]
  }

  set reason "no stack with the minimum area"
  set fallback {}
  foreach stack $stacks {
    set stack_boxes {}
    foreach item $stack {
      lappend stack_boxes {*}[item_boxes $item]
    }
    set patches {}
    if {$stack eq [lindex $stacks 0]} {
      foreach rect $rects {
        set box [lindex [item_boxes $rect] 0]
        foreach stack_box $stack_boxes {
          if {[lindex $stack_box 0] eq [lindex $box 0] && [boxes_overlap $stack_box $box 0]} {
            lappend patches $rect
            break
          }
        }
      }
    }
    set small 0
    foreach layer [list $metal2 $metal3] {
      set island [lsearch -all -inline -index 0 $stack_boxes [$layer getName]]
      foreach patch $patches {
        lappend island {*}[lsearch -all -inline -index 0 [item_boxes $patch] [$layer getName]]
      }
      if {[union_area $island] < [$layer getArea]} {
        set small 1
      }
    }
    if {$small} {
      continue
    }
    foreach wire $wires {
      set new [concat $stack $patches $wire]
      set boxes {}
      foreach item $new {
        foreach box [item_boxes $item] {
          if {[dict exists $spacings [lindex $box 0]]} {
            lappend boxes $box
          }
        }
      }
      set window [bounding_window $boxes 1000]
      set others [shapes_near $net $window [dict keys $spacings]]
      lassign [joined_boxes $boxes [lmap box $own {expr {[boxes_overlap $window $box 0] ? $box : [continue]}}]] joined apart
      set apart [lmap box $apart {expr {[dict exists $spacings [lindex $box 0]] ? $box : [continue]}}]
      set conflicts [concat [spacing_conflicts $boxes $others $spacings] [spacing_conflicts $boxes $apart $own_spacings]]
      if {![llength $conflicts]} {
        return [list lifted [concat $kept $new] {}]
      }
      set in_the_way [nets_in_the_way $conflicts]
      if {$fallback eq {} && [llength $in_the_way]} {
        set fallback [list lifted [concat $kept $new] $in_the_way [fences_for $boxes $conflicts $spacings]]
      }
      set reason "[lrange [lindex $conflicts 0] 0 4] of [net_name [lindex $conflicts 0 5]] in the way"
    }
  }
  if {$rip && $fallback ne {}} {
    return $fallback
  }
  return [list left $reason]
}

proc net_name {net} {
  return [expr {$net eq "" ? "a fixed shape" : [$net getName]}]
}

# A single-width piece on a trunk layer takes the trunk width where the wider wire keeps
# the layer's spacing.
proc widen_segment {net items index rule spacings rip} {
  set item [lindex $items $index]
  set wide [lreplace $item 3 3 $rule]
  set boxes [item_boxes $wide]
  set window [bounding_window $boxes 1000]
  set others [shapes_near $net $window [dict keys $spacings]]
  set conflicts [spacing_conflicts $boxes $others $spacings]
  set in_the_way [nets_in_the_way $conflicts]
  if {![llength $conflicts] || ($rip && [llength $in_the_way])} {
    return [list widened [lreplace $items $index $index $wide] $in_the_way]
  }
  return [list left "[lrange [lindex $conflicts 0] 0 4] of [net_name [lindex $conflicts 0 5]] in the way"]
}

# metal of every net on the given layers in squares of the given size
proc metal_index {layers size} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index [dict create]
  foreach shape [shapes_near "" [list - [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $layers] {
    lassign $shape layer x1 y1 x2 y2
    for {set x [expr {$x1 / $size}]} {$x <= $x2 / $size} {incr x} {
      for {set y [expr {$y1 / $size}]} {$y <= $y2 / $size} {incr y} {
        dict lappend index "$layer $x $y" $shape
      }
    }
  }
  return [list $size $index]
}

# Shapes of the index near the boxes that are not the net's own: its wire, its pins and
# the outlines of the cells it joins on those layers. A block's obstructions count.
proc neighbours {metal net boxes reach} {
  lassign $metal size index
  set own {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend own [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend own {*}[block_pin_boxes $iterm {Metal4 Metal5}]
      continue
    }
    set box [[$iterm getInst] getBBox]
    foreach layer {Metal4 Metal5} {
      lappend own [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    for {set x [expr {($x1 - $reach) / $size}]} {$x <= ($x2 + $reach) / $size} {incr x} {
      for {set y [expr {($y1 - $reach) / $size}]} {$y <= ($y2 + $reach) / $size} {incr y} {
        if {![dict exists $index "$layer $x $y"]} {
          continue
        }
        foreach shape [dict get $index "$layer $x $y"] {
          if {[lindex $shape 5] ne $net && [lrange $shape 0 4] ni $own && $shape ni $found} {
            lappend found $shape
          }
        }
      }
    }
  }
  return $found
}

proc segment_at {item along position} {
  lassign $item kind layer type rule start end
  return [expr {$kind eq "segment" && [lindex $start $along] == $position && [lindex $end $along] == $position}]
}

proc item_points {item} {
  switch [lindex $item 0] {
    segment {
      return [list [lrange [lindex $item 4] 0 1] [lrange [lindex $item 5] 0 1]]
    }
    via {
      return [list [lindex $item 4]]
    }
    rect {
      return [list [lindex $item 3]]
    }
  }
}

# The pieces on the given layers that run at one place and chain from a line, with the vias
# between them, and the lowest and highest line they reach.
proc jog_span {items layers along position line} {
  set across [expr {1 - $along}]
  set members {}
  set low $line
  set high $line
  set grown 1
  while {$grown} {
    set grown 0
    set index -1
    foreach item $items {
      incr index
      set off [lmap name [item_layers $item] {expr {$name in $layers ? [continue] : $name}}]
      if {$index in $members || [lindex $item 0] eq "rect" || [llength $off]} {
        continue
      }
      set points [item_points $item]
      set ends [lmap point $points {lindex $point $across}]
      if {[lsearch -not -exact [lmap point $points {lindex $point $along}] $position] >= 0} {
        continue
      }
      if {[lindex $item 0] ne "segment" && ([lindex $ends 0] < $low || [lindex $ends 0] > $high)} {
        continue
      }
      if {[tcl::mathfunc::min {*}$ends] <= $high && [tcl::mathfunc::max {*}$ends] >= $low} {
        lappend members $index
        set low [expr {min($low, [tcl::mathfunc::min {*}$ends])}]
        set high [expr {max($high, [tcl::mathfunc::max {*}$ends])}]
        set grown 1
      }
    }
  }
  return [list $members $low $high]
}

proc shifted {item along shift rule} {
  lassign $item kind layer
  switch $kind {
    segment {
      lassign $item kind layer type item_rule start end
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set item_rule $layer_rule
      }
      set start [lreplace [lrange $start 0 1] $along $along [expr {[lindex $start $along] + $shift}]]
      set end [lreplace [lrange $end 0 1] $along $along [expr {[lindex $end $along] + $shift}]]
      return [list $kind $layer $type $item_rule $start $end]
    }
    via {
      set point [lindex $item 4]
      return [lreplace $item 4 4 [lreplace $point $along $along [expr {[lindex $point $along] + $shift}]]]
    }
    rect {
      set point [lindex $item 3]
      return [lreplace $item 3 3 [lreplace $point $along $along [expr {[lindex $point $along] + $shift}]]]
    }
  }
}

# A straight stretch of trunk through the piece, on the trunk layers with the vias between
# them, is moved across itself by whole steps where it ends on one run at each corner: a
# jog along its runs, or a run along its jogs. The run on the side of the move is cut back
# and the other one drawn on. The stretch and the runs' new ends must keep the spacings to
# other metal.
proc move_jog {net items index rule spacings steps metal rip} {
  lassign [lindex $items $index] kind layer type item_rule start end
  set layers [dict keys $spacings]
  set reason "no stretch to move at the piece"
  set fallback {}
  foreach along {0 1} {
    set across [expr {1 - $along}]
    set step [lindex $steps $along]
    set places {}
    foreach point [list $start $end] {
      set place [list [lindex $point $along] [lindex $point $across]]
      if {$place ni $places} {
        lappend places $place
      }
    }
    foreach place $places {
      lassign $place position line
      lassign [jog_span $items $layers $along $position $line] members low high
      if {![llength $members] || $low == $high} {
        continue
      }
      set corner_point [um_point [lreplace [lreplace {0 0} $along $along $position] $across $across $low]]

      # nothing joins the stretch but one run at each corner
      set member_points {}
      foreach member $members {
        lappend member_points {*}[item_points [lindex $items $member]]
      }
      set runs [dict create]
      set sound 1
      set other -1
      foreach item $items {
        incr other
        if {$other in $members} {
          continue
        }
        foreach point [lsort -unique $member_points] {
          if {![point_on $item $point]} {
            continue
          }
          set corner [lindex $point $across]
          lassign $item kind item_layer item_type item_rule item_start item_end
          if {$kind ne "segment" || [$item_layer getName] ni $layers || $corner ni [list $low $high] \
              || [lindex $item_start $across] != $corner || [lindex $item_end $across] != $corner \
              || ([lindex $item_start $along] != $position && [lindex $item_end $along] != $position)} {
            set sound 0
            continue
          }
          set far [expr {[lindex $item_start $along] == $position ? [lindex $item_end $along] : [lindex $item_start $along]}]
          dict lappend runs $corner [list [expr {$far > $position ? 1 : -1}] $item_layer $item_type]
        }
      }
      set sides [dict create]
      dict for {corner found} $runs {
        if {[llength [lsort -unique $found]] == 1} {
          dict set sides $corner [lindex $found 0]
        }
      }
      if {!$sound || [dict size $sides] != 2} {
        set reason "stretch at $corner_point has branches"
        continue
      }

      foreach shift [list $step [expr {-$step}] [expr {2 * $step}] [expr {-2 * $step}] [expr {3 * $step}] [expr {-3 * $step}]] {
        set target [expr {$position + $shift}]
        set lower [expr {min($position, $target)}]
        set upper [expr {max($position, $target)}]
        set kept {}
        set new [lmap member $members {shifted [lindex $items $member] $along $shift $rule}]
        set sound 1
        foreach corner [list $low $high] {
          lassign [dict get $sides $corner] side run_layer run_type
          if {$side * $shift < 0} {
            set from [lreplace [lreplace {0 0} $along $along $position] $across $across $corner]
            lappend new [list segment $run_layer $run_type [$rule getLayerRule $run_layer] $from [lreplace $from $along $along $target]]
          }
        }
        set other -1
        foreach item $items {
          incr other
          if {$other in $members} {
            continue
          }
          lassign $item kind item_layer item_type item_rule item_start item_end
          set corner [lindex $item_start $across]
          if {$kind ne "segment" || $corner ni [list $low $high] || [lindex $item_end $across] != $corner \
              || $item_layer ne [lindex [dict get $sides $corner] 1] || [lindex [dict get $sides $corner] 0] * $shift < 0} {
            if {[point_between $item $along $across $position $target $low $high]} {
              set sound 0
            }
            lappend kept $item
            continue
          }
          set ends [lsort -integer [list [lindex $item_start $along] [lindex $item_end $along]]]
          if {[lindex $ends 1] <= $lower || [lindex $ends 0] >= $upper} {
            lappend kept $item
          } elseif {[lindex $ends 0] < $lower || [lindex $ends 1] > $upper} {
            set from [lreplace [lreplace {0 0} $along $along [expr {$shift > 0 ? [lindex $ends 1] : [lindex $ends 0]}]] $across $across $corner]
            lappend new [list segment $item_layer $item_type $item_rule $from [lreplace $from $along $along $target]]
          }
        }
        if {!$sound || ![ends_joined $new $kept $layers $along $across $target $low $high]} {
          continue
        }

        set boxes {}
        foreach item $new {
          foreach box [item_boxes $item] {
            if {[dict exists $spacings [lindex $box 0]]} {
              lappend boxes $box
            }
          }
        }
        set conflicts [spacing_conflicts $boxes [neighbours $metal $net $boxes [dict get $spacings [$layer getName]]] $spacings]
        if {![llength $conflicts]} {
          return [list moved [concat $kept $new] {} {}]
        }
        set in_the_way [nets_in_the_way $conflicts]
        if {$fallback eq {} && [llength $in_the_way]} {
          set fallback [list moved [concat $kept $new] $in_the_way [fences_for $boxes $conflicts $spacings]]
        }
        set reason "[lrange [lindex $conflicts 0] 0 4] of [net_name [lindex $conflicts 0 5]] in the way of every move"
      }
    }
  }
  if {$rip && $fallback ne {}} {
    return $fallback
  }
  return [list left $reason]
}

# A router's patch for the minimum area that comes inside the rule's spacing is turned about
# its via, down or to either side, where it keeps the rule's spacing to other metal and the
# layer's to the net's own shapes apart from it, and the island keeps the minimum area.
proc turn_patch {net items index spacings metal reach} {
  set tech [ord::get_db_tech]
  set item [lindex $items $index]
  lassign $item kind layer type point rect
  lassign $rect x1 y1 x2 y2
  set own {}
  set other -1
  foreach kept $items {
    if {[incr other] != $index} {
      lappend own {*}[item_boxes $kept]
    }
  }
  set layer_spacings [dict map {name spacing} $spacings {$tech findLayer $name}]
  set reason "no turn of the patch keeps the spacing"
  foreach turned [list [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] [list $y1 $x1 $y2 $x2] \
                    [list [expr {-$y2}] $x1 [expr {-$y1}] $x2]] {
    set new [lreplace $item 4 4 $turned]
    set boxes [item_boxes $new]
    if {[llength [spacing_conflicts $boxes [neighbours $metal $net $boxes $reach] $spacings]]} {
      continue
    }
    lassign [joined_boxes $boxes [lsearch -all -inline -index 0 $own [$layer getName]]] joined apart
    if {[llength [spacing_conflicts $boxes $apart $layer_spacings]]} {
      continue
    }
    if {[union_area [concat $boxes $joined]] < [$layer getArea]} {
      set reason "a turned patch leaves less than the minimum area"
      continue
    }
    return [list turned [lreplace $items $index $index $new]]
  }
  return [list left $reason]
}

# pairs of a trunk box and a shape inside its spacing, for fences
proc fences_for {boxes shapes spacings} {
  set pairs {}
  foreach box $boxes {
    foreach shape [spacing_conflicts [list $box] $shapes $spacings] {
      lappend pairs [list $box $shape]
    }
  }
  return $pairs
}

# whether an item touches the lines of the jog strictly between its old and new place
proc point_between {item along across position target low high} {
  set lower [expr {min($position, $target)}]
  set upper [expr {max($position, $target)}]
  foreach point [item_points $item] {
    set a [lindex $point $along]
    set b [lindex $point $across]
    if {$a > $lower && $a < $upper && ($b == $low || $b == $high)} {
      return 1
    }
  }
  return 0
}

# Whether the moved jog still meets a run at both its corners. A run that the move takes up
# whole leaves the jog in line with the run beyond it on the same layer, which also joins.
proc ends_joined {new kept layers along across target low high} {
  foreach corner [list $low $high] {
    set point [lreplace [lreplace {0 0} $along $along $target] $across $across $corner]
    set joined 0
    foreach item [concat $new $kept] {
      if {[lindex $item 0] eq "segment" && [[lindex $item 1] getName] in $layers && [lindex $item 4 $across] == $corner \
          && [lindex $item 5 $across] == $corner \
          && [point_on $item $point] && ![segment_at $item $along $target]} {
        set joined 1
      }
    }
    foreach item $kept {
      if {$joined || [lindex $item 0] ne "segment" || ![segment_at $item $along $target] || ![point_on $item $point]} {
        continue
      }
      foreach moved $new {
        if {[lindex $moved 0] eq "segment" && [lindex $moved 1] eq [lindex $item 1] && [segment_at $moved $along $target] \
            && [point_on $moved $point]} {
          set joined 1
        }
      }
    }
    if {!$joined} {
      return 0
    }
  }
  return 1
}

# A thin blockage between a trunk box and a shape that came inside its spacing, a layer's
# wide-wire spacing off the trunk, so that the net routed again keeps clear of the trunk.
proc fence {layer trunk shape spacing} {
  global trunk_fences
  lassign $trunk name x1 y1 x2 y2
  lassign $shape name sx1 sy1 sx2 sy2
  set gap [$layer findV55Spacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
  if {$sy1 >= $y2} {
    set box [list [expr {max($x1, $sx1) - $spacing}] [expr {$y2 + $gap}] [expr {min($x2, $sx2) + $spacing}] [expr {$y2 + $spacing}]]
  } elseif {$sy2 <= $y1} {
    set box [list [expr {max($x1, $sx1) - $spacing}] [expr {$y1 - $spacing}] [expr {min($x2, $sx2) + $spacing}] [expr {$y1 - $gap}]]
  } elseif {$sx1 >= $x2} {
    set box [list [expr {$x2 + $gap}] [expr {max($y1, $sy1) - $spacing}] [expr {$x2 + $spacing}] [expr {min($y2, $sy2) + $spacing}]]
  } elseif {$sx2 <= $x1} {
    set box [list [expr {$x1 - $spacing}] [expr {max($y1, $sy1) - $spacing}] [expr {$x1 - $gap}] [expr {min($y2, $sy2) + $spacing}]]
  } else {
    return
  }
  lappend trunk_fences [odb::dbObstruction_create [ord::get_db_block] $layer {*}$box]
}

# A fixed shape that no move of the trunk clears gets an obstruction that keeps the router
# the rule's spacing off it, and the trunk is routed again.
proc guard {layer shape spacing} {
  global trunk_fences
  lassign $shape name x1 y1 x2 y2
  set margin [expr {$spacing - [$layer getSpacing]}]
  lappend trunk_fences [odb::dbObstruction_create [ord::get_db_block] $layer \
    [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc fixed_shapes {conflicts} {
  foreach conflict $conflicts {
    set net [lindex $conflict 5]
    if {$net ne "" && [$net getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return [llength $conflicts]
}

proc remove_fences {} {
  global trunk_fences
  if {[info exists trunk_fences]} {
    foreach obstruction $trunk_fences {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set trunk_fences {}
}

# The router leaves trunk pieces off the rule in four places: single-width tapers on Metal4
# and Metal5 where it meets a pin or a via stack, jogs on Metal2 or Metal3 in its own way
# into the tree's input pins, one-track jogs on Metal5 inside the rule's spacing of the
# grid's via stacks, and minimum-area patches on Metal4 whose spacing it holds to the layer's
# rule alone. Tapers are widened and jogs lifted to Metal4 where the new metal keeps its
# spacing, a jog beside fixed metal is moved along its runs, and a patch is turned about its
# via. With rip at 1, routed signal nets in the way are taken out and returned, for the
# router to route again, and those inside the rule's spacing are fenced off until
# remove_fences. At 0 such pieces are left and listed.
proc trunk_eco {rule_name layers rip} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule $rule_name]
  set rules [dict create]
  foreach name $layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    dict set rules $name $layer_rule
  }

  # stacks keep the trunk rule's spacing on Metal4, wider pieces the layers' own
  set lift_spacings [dict create]
  foreach name {Metal2 Via2 Metal3 Via3 Metal4} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
      dict set lift_spacings $name [$layer_rule getSpacing]
    } elseif {[$layer getType] eq "CUT"} {
      dict set lift_spacings $name [$layer getSpacing]
    } else {
      dict set lift_spacings $name $layer
    }
  }
  set widen_spacings [dict create]
  foreach name $layers {
    dict set widen_spacings $name [$tech findLayer $name]
  }

  # the rule's own spacing, and the track pitches across x and y for moves
  set rule_spacings [dict create]
  set steps {0 0}
  foreach name $layers {
    set layer [$tech findLayer $name]
    dict set rule_spacings $name [[dict get $rules $name] getSpacing]
    set axis [expr {[$layer getDirection] eq "VERTICAL" ? 0 : 1}]
    lset steps $axis [$layer getPitch]
  }
  set reach [tcl::mathfunc::max {*}[dict values $rule_spacings]]
  set metal [metal_index $layers 10000]

  set lifted 0
  set widened 0
  set moved 0
  set turned 0
  set fenced 0
  set guarded 0
  set rerouted 0
  set left {}
  set ripped {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    set items [wire_items $net]
    set changed 0

    # single-width pieces on the trunk layers
    set index -1
    foreach item $items {
      incr index
      lassign $item kind layer type item_rule start
      if {$kind ne "segment" || $item_rule ne "NULL" || ![dict exists $rules [$layer getName]]} {
        continue
      }
      lassign [widen_segment $net $items $index [dict get $rules [$layer getName]] $widen_spacings $rip] outcome result nets
      if {$outcome eq "widened"} {
        set items $result
        lappend ripped {*}$nets
        set changed 1
        incr widened
      } else {
        lappend left "[$net getName] [[lindex $item 1] getName] piece at [um_point $start]: $result"
      }
    }

    # jogs under Metal4, one pin at a time, as each lift renumbers the items
    set tried {}
    while {1} {
      set first -1
      set index -1
      foreach item $items {
        incr index
        if {[lindex $item 0] ne "via" || [lindex [item_layers $item] 0] ne "Metal1" || [lindex $item 4] in $tried} {
          continue
        }
        lassign [pin_access $items $index] members
        if {[llength [lsearch -all -index 0 [lmap member $members {lindex $items $member}] segment]]} {
          set first $index
          break
        }
      }
      if {$first < 0} {
        break
      }
      set point [lindex $items $first 4]
      lappend tried $point
      lassign [lift_pin_access $net $items $first $rule $lift_spacings $rip] outcome result nets pairs
      if {$outcome eq "lifted"} {
        set items $result
        lappend ripped {*}$nets
        set changed 1
        incr lifted

        # With ::trunk_fence_lifts set, the nets taken out of a lifted way into a pin are
        # fenced off its new metal too, since the router otherwise puts them back and
        # draws the jog again.
        if {[info exists ::trunk_fence_lifts] && $::trunk_fence_lifts} {
          foreach pair $pairs {
            lassign $pair box conflict
            set spacing [dict get $lift_spacings [lindex $box 0]]
            if {[string is double -strict $spacing]} {
              fence [$tech findLayer [lindex $box 0]] $box $conflict $spacing
              incr fenced
            }
          }
        }
      } else {
        lappend left "[$net getName] pin at [um_point $point]: $result"
      }
    }

    # pieces, via pads and patches inside the rule's spacing of other metal, one at a time
    set tried {}
    while {1} {
      set found {}
      set index -1
      foreach item $items {
        incr index
        lassign $item kind layer
        if {$item in $tried} {
          continue
        }
        if {$kind eq "segment"} {
          if {![dict exists $rules [$layer getName]]} {
            continue
          }
          set boxes [item_boxes [lreplace $item 3 3 [dict get $rules [$layer getName]]]]
        } else {
          set boxes [lmap box [item_boxes $item] {expr {[dict exists $rules [lindex $box 0]] ? $box : [continue]}}]
        }
        if {![llength $boxes]} {
          continue
        }
        set others [lmap shape [neighbours $metal $net $boxes $reach] {
          expr {[lindex $shape 5] in $ripped ? [continue] : $shape}
        }]
        set conflicts [spacing_conflicts $boxes $others $rule_spacings]
        if {[llength $conflicts]} {
          set found [list $index $boxes $conflicts]
          break
        }
      }
      if {$found eq {}} {
        break
      }
      lassign $found index boxes conflicts
      set item [lindex $items $index]
      lassign $item kind layer
      set start [lindex [item_points $item] 0]
      lappend tried $item
      set in_the_way [nets_in_the_way $conflicts]
      set pairs [fences_for $boxes $conflicts $rule_spacings]
      set outcome left
      set result "[lrange [lindex $conflicts 0] 0 4] of [net_name [lindex $conflicts 0 5]] in the way"
      if {$kind eq "rect"} {
        lassign [turn_patch $net $items $index $rule_spacings $metal $reach] outcome result
        if {$outcome eq "turned"} {
          set in_the_way {}
          set pairs {}
        }
      }
      if {$outcome eq "left" && $rip && [llength $in_the_way]} {
        set outcome fenced
      } elseif {$outcome eq "left" && $kind eq "segment"} {
        lassign [move_jog $net $items $index $rule $rule_spacings $steps $metal $rip] outcome result in_the_way pairs
        if {$outcome eq "left" && $rip && [fixed_shapes $conflicts] && $net ni $ripped} {
          foreach conflict $conflicts {
            guard [$tech findLayer [lindex $conflict 0]] $conflict [dict get $rule_spacings [lindex $conflict 0]]
            incr guarded
          }
          lappend ripped $net
          incr rerouted
          set changed 0
          break
        }
      }
      if {$outcome ne "left"} {
        foreach pair $pairs {
          lassign $pair box conflict
          set tech_layer [$tech findLayer [lindex $box 0]]
          fence $tech_layer $box $conflict [dict get $rule_spacings [lindex $box 0]]
          incr fenced
        }
        lappend ripped {*}$in_the_way
      }
      if {$outcome eq "moved"} {
        set items $result
        set changed 1
        incr moved
      } elseif {$outcome eq "turned"} {
        set items $result
        set changed 1
        incr turned
      } elseif {$outcome eq "left"} {
        lappend left "[$net getName] [lindex $conflicts 0 0] $kind at [um_point $start] inside the rule's spacing: $result"
      }
    }

    if {$changed} {
      write_wire_items $net $items
    }
  }

  set ripped [lsort -unique $ripped]
  foreach net $ripped {
    odb::dbWire_destroy [$net getWire]
  }
  puts "trunk eco: $lifted ways into pins lifted to Metal4, $widened pieces widened, $moved stretches moved off fixed metal,\
    $turned patches turned away from other metal, [llength $ripped] nets in the way taken out, $fenced places fenced for the rule's spacing,\
    $rerouted trunks routed again round $guarded guarded fixed shapes"
  foreach line $left {
    puts "trunk eco: left $line"
  }
  return [lmap net $ripped {$net getName}]
}
