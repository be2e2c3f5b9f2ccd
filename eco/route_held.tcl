# Routing with held wires

proc report {text} {
  puts "eco2: $text"
}

proc fail {text} {
  puts "FAIL: eco2: $text"
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Wire shapes

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return [$via getName]
}

# Each shape of a net's wire as {kind x0 y0 x1 y1}, where kind is a routing
# layer or a via, sorted so that two wires compare as strings
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set items {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set kind "via:[$via getName]"
      dict set ::via_cuts $kind [cut_layer $via]
    } else {
      set kind [[$shape getTechLayer] getName]
    }
    lappend items [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $items]
}
set ::via_cuts [dict create]

proc item_layer {item} {
  set kind [lindex $item 0]
  if {[dict exists $::via_cuts $kind]} {
    return [dict get $::via_cuts $kind]
  }
  return $kind
}

proc signal_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set wires [$net getName] [wire_items $net]
    }
  }
  return $wires
}

# Names of the nets whose wires differ between two sets
proc changed_wires {before after} {
  set names {}
  dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      lappend names $name
    }
  }
  dict for {name items} $before {
    if {![dict exists $after $name] && [llength $items] > 0} {
      lappend names $name
    }
  }
  return $names
}

# Shapes that a net gained and lost between two wires
proc wire_changes {before after} {
  set old [dict create]
  foreach item $before {
    dict set old $item 1
  }
  set now [dict create]
  foreach item $after {
    dict set now $item 1
  }
  set added {}
  foreach item $after {
    if {![dict exists $old $item]} {
      lappend added $item
    }
  }
  set taken {}
  foreach item $before {
    if {![dict exists $now $item]} {
      lappend taken $item
    }
  }
  return [list $added $taken]
}

# Layers of some shapes, bottom up
proc item_layers {items} {
  set found [dict create]
  foreach item $items {
    dict set found [item_layer $item] 1
  }
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $found [$layer getName]]} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc highest_layer {items} {
  set top 0
  foreach item $items {
    set kind [lindex $item 0]
    if {[string match via:* $kind]} {
      set via [[ord::get_db_tech] findVia [string range $kind 4 end]]
      if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia [string range $kind 4 end]]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [layer_number $kind]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# Placed cells, to show that no cell was added, removed, moved or resized
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc compare_cells {before after} {
  set faults {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend faults "$name now [dict get $after $name], was $place"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  return $faults
}

# Pin shapes

proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Metal of a wire in pieces that connect: a segment alone, or the two metal
# boxes of a via
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
    lappend pieces $boxes
  }
  return $pieces
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Pins of a net that its metal does not join to the first pin
proc open_pins {net} {
  set groups {}
  set names {}
  foreach iterm [$net getITerms] {
    lappend groups [pin_boxes $iterm]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend groups [bterm_boxes $bterm]
    lappend names [$bterm getName]
  }
  set pin_count [llength $groups]
  if {$pin_count < 2} {
    return {}
  }
  lappend groups {*}[wire_pieces $net]

  # Index every box by layer, with its group
  set by_layer [dict create]
  set index 0
  foreach group $groups {
    set parent($index) $index
    foreach box $group {
      dict lappend by_layer [lindex $box 0] [list $index {*}[lrange $box 1 4]]
    }
    incr index
  }

  # Join the groups whose boxes touch on a layer
  dict for {layer boxes} $by_layer {
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] gi ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] gj bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
          set ri [find_root parent $gi]
          set rj [find_root parent $gj]
          if {$ri != $rj} {
            set parent($ri) $rj
          }
        }
      }
    }
  }
  set first [find_root parent 0]
  set open {}
  for {set pin 1} {$pin < $pin_count} {incr pin} {
    if {[find_root parent $pin] != $first} {
      lappend open [lindex $names $pin]
    }
  }
  return $open
}

# Edits

# Start an incremental global route with the flow's resources, and keep its
# new routes off the fence and a margin around it, as the flow does for
# every always-on net
proc start_global_route {} {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion fec] getBoundaries] 0]
  set dbu [$block getDbUnitsPerMicron]
  set margin $::env(ECO2_FENCE_MARGIN)
  set closed [list [expr {[$fence xMin] / $dbu - $margin}] [expr {[$fence yMin] / $dbu - $margin}] \
                [expr {[$fence xMax] / $dbu + $margin}] [expr {[$fence yMax] / $dbu + $margin}]]
  source $::env(ECO2_FASTROUTE)
  for {set level [layer_number $::env(MIN_ROUTING_LAYER)]} {$level <= [layer_number $::env(MAX_ROUTING_LAYER)]} {incr level} {
    set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
    set_global_routing_region_adjustment $closed -layer $layer -adjustment 1.0
  }
  global_route -start_incremental -allow_congestion
}

# Move a pin onto a net. A dont_touch net refuses the edit, so its mark is
# taken off for the edit and put back after it
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set marked {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend marked $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict lappend ::lost [$old getName] "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $net
  dict lappend ::gained [$net getName] "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  foreach other $marked {
    $other setDoNotTouch 1
    dict set ::marked_nets [$other getName] 1
  }
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Neighbours

# Nets whose metal covers a pin of the given cells, where a via down to the
# pin or a wire along Metal1 would have to go: wire and via pads on Metal1
# or Metal2 within that layer's spacing of the pin
proc covering_nets {insts skip} {
  set tech [ord::get_db_tech]
  set margins [dict create Metal1 [[$tech findLayer Metal1] getSpacing] \
                 Metal2 [[$tech findLayer Metal2] getSpacing]]
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        foreach box [pin_boxes $iterm] {
          lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[lrange $box 1 4]]
        }
      }
    }
  }
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    foreach piece [wire_pieces $net] {
      foreach box $piece {
        lassign $box layer x0 y0 x1 y1
        if {![dict exists $margins $layer]} {
          continue
        }
        set margin [dict get $margins $layer]
        foreach pin $pins {
          lassign $pin name px0 py0 px1 py1
          if {$x1 > $px0 - $margin && $x0 < $px1 + $margin && $y1 > $py0 - $margin && $y0 < $py1 + $margin} {
            dict set found [$net getName] $name 1
          }
        }
      }
    }
  }
  return $found
}

proc always_on {net} {
  set fec_group [[ord::get_db_block] findGroup fec]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getGroup] eq $fec_group} {
      return 0
    }
  }
  return 1
}

# Always-on wires over the fence: a segment whose centre line enters it, as
# the floorplan check counts them
proc segments_in_fence {items fence} {
  lassign $fence fx0 fy0 fx1 fy1
  set inside {}
  foreach item $items {
    lassign $item kind x0 y0 x1 y1
    if {[string match via:* $kind]} {
      set half 0
    } else {
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    }
    set cx0 [expr {$x0 + $half}]
    set cy0 [expr {$y0 + $half}]
    set cx1 [expr {$x1 - $half}]
    set cy1 [expr {$y1 - $half}]
    if {$cx0 < $fx1 && $cx1 > $fx0 && $cy0 < $fy1 && $cy1 > $fy0} {
      lappend inside $item
    }
  }
  return $inside
}

# Boxes of signal wire on the given layers, by layer
proc upper_boxes {layers} {
  set boxes [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          dict lappend boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getName] ni $layers} {
        continue
      }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          dict lappend boxes $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  return $boxes
}

# Close the metal layers above the ECO's top layer up to the flow's around
# the given nets, a margin beyond the box of their pins and wires. The wire
# already there, of these nets and of every other, stays open with its
# spacing around it, so that the router meets no fault on it and leaves it
# be. Return the blockages
proc close_upper_layers {names margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layers {}
  for {set level [expr {$::top_level + 1}]} {$level <= [layer_number $::env(ECO2_FLOW_TOP_LAYER)]} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  set wires [upper_boxes $layers]
  set blockages {}
  foreach name $names {
    set net [$block findNet $name]
    set boxes [concat {*}[wire_pieces $net]]
    foreach iterm [$net getITerms] {
      lappend boxes {*}[pin_boxes $iterm]
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]] + $margin}]
    foreach layer $layers {
      set closed [odb::newSetFromRect $x0 $y0 $x1 $y1]
      set spacing [[$tech findLayer $layer] getSpacing]
      if {[dict exists $wires $layer]} {
        foreach box [dict get $wires $layer] {
          lassign $box bx0 by0 bx1 by1
          if {$bx1 + $spacing > $x0 && $bx0 - $spacing < $x1 && $by1 + $spacing > $y0 && $by0 - $spacing < $y1} {
            set closed [odb::subtractSet $closed [odb::newSetFromRect [expr {$bx0 - $spacing}] \
              [expr {$by0 - $spacing}] [expr {$bx1 + $spacing}] [expr {$by1 + $spacing}]]]
          }
        }
      }
      foreach rect [odb::getRectangles $closed] {
        set blockage [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        $blockage setExceptPGNetsObstruction
        lappend blockages $blockage
      }
    }
  }
  return $blockages
}

# Hold every other net as a special net, whose wires the detailed router
# keeps as fixed metal and which it does not route, and return them
proc hold_all_but {names} {
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  foreach net $held {
    $net clearSpecial
  }
}
