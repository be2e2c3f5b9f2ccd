# TopVia1 arrays of the grid

# The grid generator keeps TopMetal1's enclosure of 0.42 um on every side of
# an overlap, also where the strap runs on past it, so that a 5 um Metal5
# macro strap gets five rows of cuts where six fit with Metal5's own 0.1 um,
# and a followpin ending under a strap loses a column. Give every TopVia1
# array the rows and columns that fit its overlap: TopMetal1's enclosure at
# TopMetal1's edges, Metal5's at a macro strap's edges, and at a followpin's
# end the enclosure of its Via1 cuts
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::grid_step [expr {round([$tech getManufacturingGrid])}]
set ::cut_layer [$tech findLayer TopVia1]
set ::cut [expr {round(0.42 * $dbu)}]
set ::spacing [expr {round(0.42 * $dbu)}]
set ::strap_enclosure [expr {round(0.42 * $dbu)}]
set ::macro_enclosure [expr {round(0.1 * $dbu)}]
set ::rail_enclosure [expr {round(0.05 * $dbu)}]
set ::rule [$tech findViaGenerateRule viagen56]

proc cuts_along {low high} {
  if {$high - $low < $::cut} {
    return 0
  }
  return [expr {($high - $low + $::spacing) / ($::cut + $::spacing)}]
}

# Place an array of cuts centred in a room, on the manufacturing grid
proc array_start {low high count} {
  set span [expr {$count * $::cut + ($count - 1) * $::spacing}]
  set margin [expr {($high - $low - $span) / 2}]
  return [expr {$low + $margin / $::grid_step * $::grid_step}]
}

# One block via for each array size, with the enclosures the layers ask for
proc array_via {rows cols} {
  set name "topvia1_${rows}x${cols}"
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::new_dbViaParams]
  $params setCutLayer $::cut_layer
  $params setBottomLayer [$tech findLayer Metal5]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize $::cut
  $params setYCutSize $::cut
  $params setXCutSpacing $::spacing
  $params setYCutSpacing $::spacing
  $params setXBottomEnclosure $::macro_enclosure
  $params setYBottomEnclosure $::macro_enclosure
  $params setXTopEnclosure $::strap_enclosure
  $params setYTopEnclosure $::strap_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $via setViaParams $params
  $via setViaGenerateRule $::rule
  odb::delete_dbViaParams $params
  return $via
}

# The extent of the rail's shapes on one layer that hold a point
proc extent_at {shapes x y} {
  set found {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      if {$found eq {}} {
        set found $shape
      } else {
        lassign $found fx0 fy0 fx1 fy1
        set found [list [expr {min($fx0, $x0)}] [expr {min($fy0, $y0)}] [expr {max($fx1, $x1)}] [expr {max($fy1, $y1)}]]
      }
    }
  }
  return $found
}

set replaced 0
set added_cuts 0
foreach net_name {VDD VDD_FEC VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set macro_straps {}
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia1"} {
          lappend vias $box
        }
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        TopMetal1 {lappend straps $shape}
        Metal5 {lappend macro_straps $shape}
        Metal1 {
          if {[$box getWireShapeType] eq "FOLLOWPIN"} {
            lappend rails $shape
          }
        }
      }
    }
  }

  # Find the room of each array: over a macro strap in both directions, and
  # over a followpin along it, keeping the followpin's single row
  foreach box $vias {
    set params [[$box getBlockVia] getViaParams]
    set rows [$params getNumCutRows]
    set cols [$params getNumCutCols]
    lassign [$box getViaXY] x y
    set upper [extent_at $straps $x $y]
    if {$upper eq {}} {
      continue
    }
    lassign $upper ux0 uy0 ux1 uy1
    set lower [extent_at $macro_straps $x $y]
    if {$lower ne {}} {
      lassign $lower lx0 ly0 lx1 ly1
      set rx0 [expr {max($ux0 + $::strap_enclosure, $lx0 + $::macro_enclosure)}]
      set ry0 [expr {max($uy0 + $::strap_enclosure, $ly0 + $::macro_enclosure)}]
      set rx1 [expr {min($ux1 - $::strap_enclosure, $lx1 - $::macro_enclosure)}]
      set ry1 [expr {min($uy1 - $::strap_enclosure, $ly1 - $::macro_enclosure)}]
      set new_rows [cuts_along $ry0 $ry1]
    } else {
      set lower [extent_at $rails $x $y]
      if {$lower eq {} || $rows != 1} {
        continue
      }
      lassign $lower lx0 ly0 lx1 ly1
      set rx0 [expr {max($ux0 + $::strap_enclosure, $lx0 + $::rail_enclosure)}]
      set rx1 [expr {min($ux1 - $::strap_enclosure, $lx1 - $::rail_enclosure)}]
      set new_rows 1
      set ry0 [expr {$y - $::cut / 2}]
      set ry1 [expr {$ry0 + $::cut}]
    }
    set new_cols [cuts_along $rx0 $rx1]
    if {$new_rows * $new_cols <= $rows * $cols} {
      continue
    }

    # Put the larger array in the old one's place
    set array_x0 [array_start $rx0 $rx1 $new_cols]
    set array_y0 [array_start $ry0 $ry1 $new_rows]
    set center_x [expr {$array_x0 + ($new_cols * $::cut + ($new_cols - 1) * $::spacing) / 2}]
    set center_y [expr {$array_y0 + ($new_rows * $::cut + ($new_rows - 1) * $::spacing) / 2}]
    set swire [$box getSWire]
    set shape_type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire [array_via $new_rows $new_cols] $center_x $center_y $shape_type
    incr replaced
    incr added_cuts [expr {$new_rows * $new_cols - $rows * $cols}]
  }
}
puts "TopVia1 arrays: $replaced enlarged, $added_cuts cuts added"
