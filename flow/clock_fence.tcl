# Clock cells taken into the unit fences

# Move each clock cell whose loads stand in a unit fence to the middle of
# its loads, and make it a member of that fence. The tree builder keeps new
# cells out of the fences, so the north strip's and the transmit unit's
# branches ran out to the fence edge and back, up to 220 um each way
set block [ord::get_db_block]
set fence_names {north east core_reset}

proc clock_cell {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] ||
                ([string match sg13g2_slgcp* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM")}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Order the clock cells from the registers up, by the depth of the tree
# below each one
set depth [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[clock_cell $inst] && [$inst getGroup] eq "NULL"} {
    lappend cells $inst
    dict set depth $inst 0
  }
}
for {set pass 0} {$pass < 32} {incr pass} {
  set changed 0
  foreach inst $cells {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {![$load isOutputSignal] && [dict exists $depth $other] && [dict get $depth $other] + 1 > [dict get $depth $inst]} {
        dict set depth $inst [expr {[dict get $depth $other] + 1}]
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
}
set ::clock_depth $depth
set cells [lsort -command {apply {{a b} {expr {[dict get $::clock_depth $a] - [dict get $::clock_depth $b]}}}} $cells]

# Take a cell into the fence that holds the middle of its loads
set taken [dict create]
foreach inst $cells {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  foreach name $fence_names {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      $inst setLocation $x $y
      [$block findGroup $name] addInst $inst
      dict incr taken $name
      break
    }
  }
}
detailed_placement
puts "Clock cells taken into unit fences: [expr {[dict size $taken] ? $taken : 0}]"
