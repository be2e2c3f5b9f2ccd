# Always-on wires over the fence after detailed routing

# The detailed router leaves its guides where a zone is crowded, and on the
# first layout in the smaller outline it took one always-on signal net 125 um
# across the fence's south-west corner and ran one core_clk leaf along
# tracks 4.6 um inside its north edge. Take the wires of every always-on net
# that lies over the fence, cut its guides at the fence's edge and route it
# again, and stop if one is still over the fence after three rounds
set block [ord::get_db_block]
set fec_group [$block findGroup fec]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]
lassign [list [$fec_box xMin] [$fec_box yMin] [$fec_box xMax] [$fec_box yMax]] fx0 fy0 fx1 fy1

proc over_fence {net fx0 fy0 fx1 fy1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  set over 0
  while {!$over && [odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      continue
    }
    set x0 [odb::dbShape_xMin $shape]
    set y0 [odb::dbShape_yMin $shape]
    set x1 [odb::dbShape_xMax $shape]
    set y1 [odb::dbShape_yMax $shape]
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    if {$x0 + $half < $fx1 && $x1 - $half > $fx0 && $y0 + $half < $fy1 && $y1 - $half > $fy0} {
      set over 1
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $over
}

proc always_on_over_fence {fec_group fx0 fy0 fx1 fy1} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set fec_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getGroup] eq $fec_group} {
        set fec_pin 1
        break
      }
    }
    if {!$fec_pin && [over_fence $net $fx0 $fy0 $fx1 $fy1]} {
      lappend found $net
    }
  }
  return $found
}

set found [always_on_over_fence $fec_group $fx0 $fy0 $fx1 $fy1]
for {set wire_round 1} {[llength $found] > 0 && $wire_round <= 3} {incr wire_round} {
  puts "Fence wires, round $wire_round: [llength $found] always-on nets over the fence, such as\
 [lmap net [lrange $found 0 3] {$net getName}]"

  # Cut each net's guides at the fence and take its wires
  foreach net $found {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      odb::dbGuide_destroy $guide
      if {$x0 >= $fx1 || $x1 <= $fx0 || $y0 >= $fy1 || $y1 <= $fy0} {
        set pieces [list [list $x0 $y0 $x1 $y1]]
      } else {
        set pieces {}
        if {$x0 < $fx0} {
          lappend pieces [list $x0 $y0 $fx0 $y1]
        }
        if {$x1 > $fx1} {
          lappend pieces [list $fx1 $y0 $x1 $y1]
        }
        set mx0 [expr {max($x0, $fx0)}]
        set mx1 [expr {min($x1, $fx1)}]
        if {$y0 < $fy0} {
          lappend pieces [list $mx0 $y0 $mx1 $fy0]
        }
        if {$y1 > $fy1} {
          lappend pieces [list $mx0 $fy1 $mx1 $y1]
        }
      }
      foreach piece $pieces {
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$piece] 0
      }
    }
    odb::dbWire_destroy [$net getWire]
  }

  # Route the freed nets again with the step's own arguments
  detailed_route {*}$::all_args
  set found [always_on_over_fence $fec_group $fx0 $fy0 $fx1 $fy1]
}
if {[llength $found] > 0} {
  utl::error FLW 971 "[llength $found] always-on nets still wired over the FEC fence, such as\
 [lmap net [lrange $found 0 3] {$net getName}]."
}
puts "Fence wires: no always-on net over the fence"
