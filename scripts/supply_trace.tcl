# Supply trace and cut count of the retimer's grid

# Run the script again inside a guard, so that a step that stops still ends
# in a verdict
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL supply trace: cannot run, $message"
    exit 1
  }
  exit 0
}

set started [clock seconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rails {VDD VDD_FEC VSS}
set failures {}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc fault {text} {
  lappend ::failures $text
  puts "FAULT $text"
}

# Cut rules of the kit's technology LEF: cut size, spacing in a single row,
# spacing in an array (three or more neighbours within 0.311 um), and the
# enclosure of the metal below and above. Via1 to Via4 take the preferred
# enclosure of 0.05 um, which is what the grid's arrays are sized by
set cut_rules [dict create \
  Via1 {0.19 0.22 0.29 0.05 0.05} \
  Via2 {0.19 0.22 0.29 0.05 0.05} \
  Via3 {0.19 0.22 0.29 0.05 0.05} \
  Via4 {0.19 0.22 0.29 0.05 0.05} \
  TopVia1 {0.42 0.42 0.42 0.1 0.42} \
  TopVia2 {0.9 1.06 1.06 0.5 0.5}]

# Cuts that fit along one axis between two limits, by the bound of
# section 9.2 of Power Planning: Connectivity, Grid Creation, Checks and
# Handoff, once each metal's enclosure is taken off its own edges
proc cuts_along {low high cut spacing} {
  if {$high - $low < $cut - 1e-9} {
    return 0
  }
  return [expr {int(floor(($high - $low + $spacing) / ($cut + $spacing) + 1e-9))}]
}

# Room for the cuts of one layer where an upper and a lower shape overlap,
# rectangles in um. In a followpin stack the pads between are sized to the
# array, so a cut needs the strap's enclosure and must stand on the
# followpin inside the enclosure of its Via1 cuts
proc cut_room {cut_layer upper lower stack} {
  lassign [dict get $::cut_rules $cut_layer] cut row_spacing array_spacing below above
  lassign $upper ux0 uy0 ux1 uy1
  lassign $lower lx0 ly0 lx1 ly1
  if {!$stack} {
    return [list [expr {max($ux0 + $above, $lx0 + $below)}] [expr {max($uy0 + $above, $ly0 + $below)}] \
                 [expr {min($ux1 - $above, $lx1 - $below)}] [expr {min($uy1 - $above, $ly1 - $below)}]]
  }
  set rail_enclosure [lindex [dict get $::cut_rules Via1] 3]
  if {$cut_layer eq "TopVia1"} {
    return [list [expr {max($ux0 + $above, $lx0 + $rail_enclosure)}] [expr {max($uy0 + $above, $ly0)}] \
                 [expr {min($ux1 - $above, $lx1 - $rail_enclosure)}] [expr {min($uy1 - $above, $ly1)}]]
  }
  set enclosure [expr {max($below, $above)}]
  return [list [expr {max($ux0, $lx0) + $enclosure}] [expr {$ly0 + $enclosure}] \
               [expr {min($ux1, $lx1) - $enclosure}] [expr {$ly1 - $enclosure}]]
}

# Largest array that fits the room
proc array_in {cut_layer room} {
  lassign [dict get $::cut_rules $cut_layer] cut row_spacing array_spacing
  lassign $room x0 y0 x1 y1
  set across [cuts_along $x0 $x1 $cut $row_spacing]
  set along [cuts_along $y0 $y1 $cut $row_spacing]
  if {$across > 1 && $along > 1} {
    set across [cuts_along $x0 $x1 $cut $array_spacing]
    set along [cuts_along $y0 $y1 $cut $array_spacing]
  }
  return [expr {$across * $along}]
}

# Spatial buckets of 20 um on each layer
set bucket_size [expr {20 * $dbu}]

proc bucket_keys {layer x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / $::bucket_size}]} {$i <= $x1 / $::bucket_size} {incr i} {
    for {set j [expr {$y0 / $::bucket_size}]} {$j <= $y1 / $::bucket_size} {incr j} {
      lappend keys "$layer,$i,$j"
    }
  }
  return $keys
}

proc touching {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Union of connected shapes
proc find {node} {
  set root $node
  while {$::parent($root) != $root} {
    set root $::parent($root)
  }
  while {$::parent($node) != $root} {
    set next $::parent($node)
    set ::parent($node) $root
    set node $next
  }
  return $root
}

proc join_nodes {a b} {
  set a [find $a]
  set b [find $b]
  if {$a != $b} {
    set ::parent($b) $a
  }
}

# Add a shape on one layer to the buckets
proc add_shape {node layer rect} {
  lappend ::node_layers($node) $layer
  set ::node_rect($node,$layer) $rect
  foreach key [bucket_keys $layer {*}$rect] {
    lappend ::buckets($key) $node
  }
}

puts "Tracing [join $rails {, }] in [file tail $::env(LAYOUT_DEF)]"

# Regions and edges
set die [$block getDieArea]
set region [$block findRegion fec]
if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
  puts "FAIL supply trace: no FEC region with one boundary in the layout"
  exit 1
}
set fec [lindex [$region getBoundaries] 0]
set fec_box [list [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]
puts "FEC region x [um [$fec xMin]] to [um [$fec xMax]], y [um [$fec yMin]] to [um [$fec yMax]]; north strip up to y [um [$die yMax]]"

# Gather every special wire and via of the three rails
set node 0
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "FAIL supply trace: no net $rail"
    exit 1
  }
  set ::nodes($rail) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr node
      set ::parent($node) $node
      set ::node_net($node) $rail
      lappend ::nodes($rail) $node
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set params [$via getViaParams]
        set rows [$params getNumCutRows]
        set cols [$params getNumCutCols]
        set cut_x [$params getXCutSize]
        set cut_y [$params getYCutSize]
        set pitch_x [expr {$cut_x + [$params getXCutSpacing]}]
        set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
        lassign [$box getViaXY] center_x center_y
        set array_x0 [expr {$center_x - ($cols * $pitch_x - [$params getXCutSpacing]) / 2}]
        set array_y0 [expr {$center_y - ($rows * $pitch_y - [$params getYCutSpacing]) / 2}]
        set array_x1 [expr {$array_x0 + $cols * $pitch_x - [$params getXCutSpacing]}]
        set array_y1 [expr {$array_y0 + $rows * $pitch_y - [$params getYCutSpacing]}]
        set bottom [[$params getBottomLayer] getName]
        set top [[$params getTopLayer] getName]
        set cut_layer [[$params getCutLayer] getName]
        set ::node_kind($node) via
        set ::node_via($node) [list $cut_layer $array_x0 $array_y0 $cols $rows $pitch_x $pitch_y $cut_x $cut_y]
        add_shape $node $bottom [list [expr {$array_x0 - [$params getXBottomEnclosure]}] \
                                  [expr {$array_y0 - [$params getYBottomEnclosure]}] \
                                  [expr {$array_x1 + [$params getXBottomEnclosure]}] \
                                  [expr {$array_y1 + [$params getYBottomEnclosure]}]]
        add_shape $node $top [list [expr {$array_x0 - [$params getXTopEnclosure]}] \
                               [expr {$array_y0 - [$params getYTopEnclosure]}] \
                               [expr {$array_x1 + [$params getXTopEnclosure]}] \
                               [expr {$array_y1 + [$params getYTopEnclosure]}]]
        foreach key [bucket_keys $cut_layer $array_x0 $array_y0 $array_x1 $array_y1] {
          lappend ::cut_buckets($key) $node
        }
      } else {
        set ::node_kind($node) [$box getWireShapeType]
        add_shape $node [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Taps: the rail's own pins
  set ::taps($rail) {}
  set bterm [$block findBTerm $rail]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr node
        set ::parent($node) $node
        set ::node_net($node) $rail
        set ::node_kind($node) tap
        lappend ::taps($rail) $node
        add_shape $node [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "$rail: [llength $::nodes($rail)] wires and via arrays, [llength $::taps($rail)] taps"
}

# Join shapes of one rail that touch on a layer
set shorts 0
foreach key [array names ::buckets] {
  set members $::buckets($key)
  set layer [lindex [split $key ,] 0]
  set count [llength $members]
  for {set a 0} {$a < $count} {incr a} {
    set first [lindex $members $a]
    set first_rect $::node_rect($first,$layer)
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      set second [lindex $members $b]
      if {![touching $first_rect $::node_rect($second,$layer)]} {
        continue
      }
      if {$::node_net($first) eq $::node_net($second)} {
        join_nodes $first $second
      } elseif {[overlapping $first_rect $::node_rect($second,$layer)] && ![info exists ::short_seen($first,$second)]} {
        set ::short_seen($first,$second) 1
        incr shorts
        if {$shorts <= 5} {
          fault "$::node_net($first) and $::node_net($second) overlap on $layer at ([um [lindex $first_rect 0]], [um [lindex $first_rect 1]])"
        }
      }
    }
  }
}

# Shapes reached from the taps
foreach rail $rails {
  set tap_roots {}
  foreach tap $::taps($rail) {
    lappend tap_roots [find $tap]
  }
  set tap_roots [lsort -unique $tap_roots]
  if {[llength $::taps($rail)] == 0} {
    fault "$rail has no tap"
  } elseif {[llength $tap_roots] > 1} {
    fault "$rail taps fall into [llength $tap_roots] separate parts of the grid"
  }
  set floating 0
  set example ""
  foreach member $::nodes($rail) {
    set ::reached($member) [expr {[find $member] in $tap_roots}]
    if {!$::reached($member)} {
      incr floating
      if {$example eq ""} {
        set layer [lindex $::node_layers($member) 0]
        set rect $::node_rect($member,$layer)
        set example "$::node_kind($member) on $layer at ([um [lindex $rect 0]], [um [lindex $rect 1]])"
      }
    }
  }
  foreach tap $::taps($rail) {
    set ::reached($tap) 1
  }
  set ::floating_shapes($rail) $floating
  if {$floating > 0} {
    fault "$rail: $floating of [llength $::nodes($rail)] shapes not reached from a tap, such as a $example"
  }
  puts "$rail: [expr {[llength $::nodes($rail)] - $floating}] of [llength $::nodes($rail)] shapes reached from the taps"
}
if {$shorts > 0} {
  fault "$shorts overlaps between different rails"
}

# Rail of a supply pin by its place: the FEC region is on VDD_FEC
proc expected_rail {sig_type inst} {
  if {$sig_type eq "GROUND"} {
    return VSS
  }
  set box [$inst getBBox]
  if {[overlapping [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $::fec_box]} {
    return VDD_FEC
  }
  return VDD
}

# Metal of each rail under one pin shape
proc metal_under {layer rect} {
  set found {}
  foreach key [bucket_keys $layer {*}$rect] {
    if {![info exists ::buckets($key)]} {
      continue
    }
    foreach member $::buckets($key) {
      if {[info exists ::node_rect($member,$layer)] && [overlapping $rect $::node_rect($member,$layer)]} {
        dict set found $member 1
      }
    }
  }
  return [dict keys $found]
}

# Every supply pin of every cell and macro
puts "Checking the supply pins of [llength [$block getInsts]] instances"
set pin_counts [dict create]
set unreached [dict create]
set wrong_rail 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    set kind fill
  } else {
    set kind cell
  }
  foreach iterm [$inst getITerms] {
    set sig_type [$iterm getSigType]
    if {$sig_type ne "POWER" && $sig_type ne "GROUND"} {
      continue
    }
    dict incr pin_counts $kind
    set net [$iterm getNet]
    set wanted [expected_rail $sig_type $inst]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      dict lappend unreached $kind "$pin_name (no net)"
      continue
    }
    set rail [$net getName]
    if {$rail ne $wanted} {
      incr wrong_rail
      if {$wrong_rail <= 5} {
        fault "$pin_name is on $rail, its place is on $wanted"
      }
    }

    # Macro bars: each one needs a cut of its own rail that is reached
    if {$kind eq "macro"} {
      set bars_reached 0
      set bars 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr bars
        set layer_name [$layer getName]
        set ok 0
        foreach member [metal_under $layer_name $rect] {
          if {$::node_net($member) ne $rail} {
            fault "$pin_name bar at ([um [lindex $rect 0]], [um [lindex $rect 1]]) touches $::node_net($member)"
          } elseif {$::node_kind($member) eq "via" && $::reached($member)} {
            set ok 1
          }
        }
        incr bars_reached $ok
        lappend ::macro_bars($rail) [list $layer_name $rect]
      }
      if {$bars_reached == 0} {
        dict lappend unreached $kind $pin_name
      } elseif {$bars_reached < $bars} {
        fault "$pin_name: [expr {$bars - $bars_reached}] of $bars bars have no cut reached from a tap"
      }
      continue
    }

    # Cell pins: a reached followpin of the pin's rail under the pin
    set box [$iterm getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ok 0
    foreach member [metal_under Metal1 $rect] {
      if {$::node_net($member) ne $rail} {
        incr wrong_rail
        if {$wrong_rail <= 5} {
          fault "$pin_name on $rail sits on $::node_net($member) metal"
        }
      } elseif {$::reached($member)} {
        set ok 1
      }
    }
    if {!$ok} {
      dict lappend unreached $kind $pin_name
    }
  }
}
set pins_total [tcl::mathop::+ {*}[dict values $pin_counts]]
set pins_unreached 0
foreach kind [dict keys $unreached] {
  set names [dict get $unreached $kind]
  incr pins_unreached [llength $names]
  fault "[llength $names] $kind supply pins not reached, such as [lrange $names 0 2]"
}
if {$wrong_rail > 0} {
  fault "$wrong_rail supply pins on the wrong rail"
}
puts [format "Supply pins: %d of %d reached (%d cell, %d fill, %d macro pins), %d on the wrong rail" \
        [expr {$pins_total - $pins_unreached}] $pins_total [dict get $pin_counts cell] \
        [dict get $pin_counts fill] [dict get $pin_counts macro] $wrong_rail]

# Cuts of one via array inside a rectangle
proc cuts_inside {member rect} {
  lassign $::node_via($member) cut_layer x0 y0 cols rows pitch_x pitch_y cut_x cut_y
  lassign $rect rx0 ry0 rx1 ry1
  set first_col [expr {max(0, int(ceil(($rx0 - $x0) / double($pitch_x))))}]
  set last_col [expr {min($cols - 1, int(floor(($rx1 - $cut_x - $x0) / double($pitch_x))))}]
  set first_row [expr {max(0, int(ceil(($ry0 - $y0) / double($pitch_y))))}]
  set last_row [expr {min($rows - 1, int(floor(($ry1 - $cut_y - $y0) / double($pitch_y))))}]
  if {$last_col < $first_col || $last_row < $first_row} {
    return 0
  }
  return [expr {($last_col - $first_col + 1) * ($last_row - $first_row + 1)}]
}

proc cuts_in {rail cut_layer rect} {
  set found {}
  foreach key [bucket_keys $cut_layer {*}$rect] {
    if {[info exists ::cut_buckets($key)]} {
      foreach member $::cut_buckets($key) {
        if {$::node_net($member) eq $rail} {
          dict set found $member 1
        }
      }
    }
  }
  set total 0
  foreach member [dict keys $found] {
    incr total [cuts_inside $member $rect]
  }
  return $total
}

proc shapes_of {rail layer kinds} {
  set found {}
  foreach member $::nodes($rail) {
    set kind $::node_kind($member)
    if {$kind ne "via" && ($kinds eq "*" || $kind in $kinds) && [info exists ::node_rect($member,$layer)]} {
      lappend found [list $member $::node_rect($member,$layer)]
    }
  }
  return $found
}

# Shapes of one layer that touch form one piece of metal
proc pieces {shapes} {
  set count [llength $shapes]
  for {set a 0} {$a < $count} {incr a} {
    set owner($a) $a
  }
  for {set a 0} {$a < $count} {incr a} {
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      if {[touching [lindex $shapes $a 1] [lindex $shapes $b 1]]} {
        set root_a $a
        while {$owner($root_a) != $root_a} {
          set root_a $owner($root_a)
        }
        set root_b $b
        while {$owner($root_b) != $root_b} {
          set root_b $owner($root_b)
        }
        set owner($root_b) $root_a
      }
    }
  }
  set grouped [dict create]
  for {set a 0} {$a < $count} {incr a} {
    set root $a
    while {$owner($root) != $root} {
      set root $owner($root)
    }
    dict lappend grouped $root [lindex $shapes $a 1]
  }
  return [dict values $grouped]
}

proc microns {rect} {
  return [lmap value $rect {expr {$value / double($::dbu)}}]
}

# Area covered by a few rectangles
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * double([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Count the cuts where each piece of the rail's upper metal crosses a piece
# of its lower metal, against the largest array that fits. Where pieces are
# made of several shapes, the room is the hull of the rooms of the shapes
proc count_crossings {rail pair cut_layers uppers lowers} {
  set stack [expr {[llength $cut_layers] > 1}]
  set lower_pieces [pieces $lowers]
  foreach upper_piece [pieces $uppers] {
    foreach lower_piece $lower_pieces {
      set overlaps {}
      set pairs {}
      foreach upper_rect $upper_piece {
        foreach lower_rect $lower_piece {
          if {[overlapping $upper_rect $lower_rect]} {
            lassign $upper_rect ux0 uy0 ux1 uy1
            lassign $lower_rect lx0 ly0 lx1 ly1
            lappend overlaps [list [expr {max($ux0, $lx0)}] [expr {max($uy0, $ly0)}] [expr {min($ux1, $lx1)}] [expr {min($uy1, $ly1)}]]
            lappend pairs [list [microns $upper_rect] [microns $lower_rect]]
          }
        }
      }
      if {[llength $overlaps] == 0} {
        continue
      }
      set hull [list [tcl::mathfunc::min {*}[lmap rect $overlaps {lindex $rect 0}]] \
                     [tcl::mathfunc::min {*}[lmap rect $overlaps {lindex $rect 1}]] \
                     [tcl::mathfunc::max {*}[lmap rect $overlaps {lindex $rect 2}]] \
                     [tcl::mathfunc::max {*}[lmap rect $overlaps {lindex $rect 3}]]]
      lassign $hull hx0 hy0 hx1 hy1
      if {abs([union_area $overlaps] - ($hx1 - $hx0) * double($hy1 - $hy0)) > 1.0} {
        fault "$rail $pair: crossing at ([um $hx0], [um $hy0]) is not a rectangle"
        continue
      }
      lassign [microns $hull] x0 y0 x1 y1
      set span [format "%.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      # A stack needs room for its TopVia1 cuts, or it has no cuts at all
      if {$stack} {
        set pairs [lmap item $pairs {
          lassign [cut_room TopVia1 {*}$item 1] rx0 ry0 rx1 ry1
          if {[cuts_along $rx0 $rx1 {*}[lrange [dict get $::cut_rules TopVia1] 0 1]] == 0 || [cuts_along $ry0 $ry1 {*}[lrange [dict get $::cut_rules TopVia1] 0 1]] == 0} {
            continue
          }
          set item
        }]
      }
      foreach cut_layer $cut_layers {
        set cut [lindex [dict get $::cut_rules $cut_layer] 0]
        set rooms {}
        foreach item $pairs {
          lassign [cut_room $cut_layer {*}$item $stack] rx0 ry0 rx1 ry1
          if {$rx1 - $rx0 >= $cut - 1e-9 && $ry1 - $ry0 >= $cut - 1e-9} {
            lappend rooms [list $rx0 $ry0 $rx1 $ry1]
          }
        }
        if {[llength $rooms] == 0} {
          set rooms {{0 0 0 0}}
        }
        set room [list [tcl::mathfunc::min {*}[lmap room $rooms {lindex $room 0}]] \
                       [tcl::mathfunc::min {*}[lmap room $rooms {lindex $room 1}]] \
                       [tcl::mathfunc::max {*}[lmap room $rooms {lindex $room 2}]] \
                       [tcl::mathfunc::max {*}[lmap room $rooms {lindex $room 3}]]]
        set expected [array_in $cut_layer $room]
        set placed [cuts_in $rail $cut_layer $hull]
        dict lappend ::crossings "$pair $cut_layer" [list $rail $placed $expected $span [format "(%.2f, %.2f)" $x0 $y0]]
      }
    }
  }
}

# Crossings: TopMetal2 over TopMetal1, TopMetal1 over the Metal5 macro
# grids, the Metal5 grids over the macros' Metal4 bars, and TopMetal1 down
# to the Metal1 followpins through the stack
puts "Counting cuts at the strap crossings. Each is held to the largest array that fits its overlap, as the"
puts "specification's Power grid section sizes them: 140 from a tap or header to a 28 um jumper, 70, 60, 50 and 40"
puts "from a 20 um header to a 14, 12, 10 and 8 um strap (35 from a 10 um tie strap to a 14 um strap), 16, 13, 11"
puts "and 9 then 34, 29, 24 and 19 a layer from such a strap to a followpin, 96, 78 and 66 from a 14, 12 and 10 um"
puts "strap to a 5 um macro strap (54 from an 8 um strap), 32 then 68 a layer from a 28 um jumper to a followpin"
puts "and 192 to a macro strap, and 90 or 60 from a macro strap to a 4.42 or 2.81 um bar"
set ::crossings [dict create]
foreach rail $rails {
  set top2 [shapes_of $rail TopMetal2 *]
  set top1 [shapes_of $rail TopMetal1 *]
  set metal5 [shapes_of $rail Metal5 {STRIPE NONE RING BLOCKWIRE COREWIRE}]
  set metal1 [shapes_of $rail Metal1 {FOLLOWPIN}]
  set bars {}
  if {[info exists ::macro_bars($rail)]} {
    foreach bar $::macro_bars($rail) {
      lappend bars [list bar [lindex $bar 1]]
    }
  }
  count_crossings $rail TopMetal2-TopMetal1 TopVia2 $top2 $top1
  count_crossings $rail TopMetal1-Metal5 TopVia1 $top1 $metal5
  count_crossings $rail Metal5-Metal4 Via4 $metal5 $bars
  count_crossings $rail TopMetal1-Metal1 {TopVia1 Via4 Via3 Via2 Via1} $top1 $metal1
}

# Report by layer pair and rail, with each pair of expected and placed
# arrays and how often it occurs
set crossings_total 0
set crossings_short 0
puts ""
puts [format "%-28s %-8s %9s %6s  %s" "crossing" "rail" "crossings" "short" "expected/placed cuts (crossings)"]
foreach label [dict keys $::crossings] {
  foreach rail $rails {
    set arrays [dict create]
    set short 0
    set count 0
    set example ""
    foreach item [dict get $::crossings $label] {
      lassign $item item_rail placed expected span place
      if {$item_rail ne $rail} {
        continue
      }
      incr count
      dict incr arrays "$expected/$placed"
      if {$placed < $expected} {
        incr short
        if {$example eq ""} {
          set example "$placed of $expected cuts in $span at $place"
        }
      }
    }
    if {$count == 0} {
      continue
    }
    incr crossings_total $count
    incr crossings_short $short
    set shown {}
    foreach key [lsort -dictionary [dict keys $arrays]] {
      lappend shown "$key ([dict get $arrays $key])"
    }
    puts [format "%-28s %-8s %9d %6d  %s" $label $rail $count $short [join $shown {, }]]
    if {$short > 0} {
      dict set ::short_examples "$label $rail" [list $short $example]
    }
  }
}
puts ""
if {[info exists ::short_examples]} {
  dict for {key value} $::short_examples {
    lassign $value short example
    fault "$key: $short crossings below the expected array, such as $example"
  }
}

# Domain rules: no VDD cut inside the FEC region, and VDD_FEC only inside
# the region or in the north strip above it
set vdd_cuts_inside 0
foreach member $::nodes(VDD) {
  if {$::node_kind($member) ne "via"} {
    continue
  }
  set layer [lindex $::node_layers($member) 0]
  if {[overlapping $::node_rect($member,$layer) $fec_box]} {
    incr vdd_cuts_inside
  }
}
if {$vdd_cuts_inside > 0} {
  fault "$vdd_cuts_inside VDD via arrays inside the FEC region"
}
set fec_outside 0
foreach member [concat $::nodes(VDD_FEC) $::taps(VDD_FEC)] {
  foreach layer $::node_layers($member) {
    lassign $::node_rect($member,$layer) x0 y0 x1 y1
    set in_region [expr {$x0 >= [lindex $fec_box 0] && $x1 <= [lindex $fec_box 2] && $y0 >= [lindex $fec_box 1]}]
    if {!$in_region} {
      incr fec_outside
      if {$fec_outside <= 3} {
        fault "VDD_FEC $::node_kind($member) on $layer at ([um $x0], [um $y0]) - ([um $x1], [um $y1]) lies outside the region and the north strip"
      }
      break
    }
  }
}
set fec_entries [dict create]
foreach member $::nodes(VDD_FEC) {
  if {$::node_kind($member) eq "via"} {
    continue
  }
  foreach layer $::node_layers($member) {
    lassign $::node_rect($member,$layer) x0 y0 x1 y1
    if {$y0 < [lindex $fec_box 3] && $y1 > [lindex $fec_box 3]} {
      dict incr fec_entries $layer
    }
  }
}
if {$fec_outside > 0} {
  fault "$fec_outside VDD_FEC shapes outside the FEC region and the north strip"
}
if {![dict exists $fec_entries TopMetal1]} {
  fault "no VDD_FEC strap crosses the north edge of the FEC region"
}
set entries [join [lmap {layer count} $fec_entries {string cat "$count on $layer"}] {, }]
puts "Domains: $vdd_cuts_inside VDD via arrays inside the FEC region; VDD_FEC crosses the region's north edge with $entries, and has $fec_outside shapes outside the region and the north strip"

# Verdict
set seconds [expr {[clock seconds] - $started}]
set figure "$pins_unreached of $pins_total supply pins not reached, $crossings_short of $crossings_total crossings below the expected array, $wrong_rail pins on the wrong rail, $vdd_cuts_inside VDD vias in the FEC region, $fec_outside VDD_FEC shapes outside the region and north strip"
if {[llength $failures] == 0} {
  puts "PASS supply trace: $figure (limit 0 each, $seconds s)"
  exit 0
}
puts "FAIL supply trace: $figure (limit 0 each, $seconds s)"
exit 1
