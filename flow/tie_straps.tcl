# TopMetal2 tie straps at their final place

# The floorplan draws each lane-band boundary's VDD_FEC and VSS tie straps
# 4 um apart, where the detailed placer reads their cuts. Move each strap
# 1 um away from the boundary with its cut arrays, so that the pair stands
# 6 um apart: a TopMetal2 line wider than 5 um needs 5 um of space beside
# another over a run of more than 50 um (kit rule TM2.bR)
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set fec_y0 [expr {[$fec yMin] / double($dbu)}]
set fec_y1 [expr {[$fec yMax] / double($dbu)}]
set band_height [expr {($fec_y1 - $fec_y0) / 4}]

# Each strap's drawn span and its shift, from the same boundaries as the grid
set straps {}
for {set band 1} {$band < 4} {incr band} {
  set y [expr {$fec_y0 + $band * $band_height}]
  lappend straps [list VDD_FEC [dbu [expr {$y - 12}]] [dbu [expr {$y - 2}]] [dbu -1.0]]
  lappend straps [list VSS [dbu [expr {$y + 2}]] [dbu [expr {$y + 12}]] [dbu 1.0]]
}

# Move the strap and every cut array centred on it
set moved_straps 0
set moved_cuts 0
foreach strap $straps {
  lassign $strap net_name y0 y1 shift
  set centre [expr {($y0 + $y1) / 2}]
  set found 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getTopLayer] ne $top_metal} {
          continue
        }
        lassign [$box getViaXY] x via_y
        if {$via_y != $centre} {
          continue
        }
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $via $x [expr {$via_y + $shift}] $type
        incr moved_cuts
      } elseif {[$box getTechLayer] eq $top_metal && [$box yMin] == $y0 && [$box yMax] == $y1} {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $top_metal $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $type
        incr found
      }
    }
  }
  if {$found != 1} {
    utl::error FLW 934 "Found $found $net_name tie straps at y [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um, where one is drawn."
  }
  incr moved_straps
}
puts "tie straps: moved $moved_straps straps and $moved_cuts cut arrays 1 um away from the lane-band boundaries"
write_db $::env(TIE_DB)
