# Supply domain of added cells

set block [ord::get_db_block]
set fec_group [$block findGroup fec]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]

proc supply_of {inst} {
  set property [odb::dbStringProperty_find $inst supply]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

# Cells that keep the place that their own step gave them: clock tree
# cells, trunk and corner buffers, and buffers at the ports
proc placed_by_own_step {inst} {
  if {[$inst isDoNotTouch] || [regexp {^(clkbuf_|fence_corner|scan_port|core_clk_)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# The supply of the cell that drives a net, looking through added cells
proc driver_supply {net depth} {
  if {$net eq "NULL" || $depth > 32} {
    return VDD
  }
  if {[llength [$net getBTerms]] > 0} {
    return VDD
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set supply [supply_of $inst]
    if {$supply ne ""} {
      return $supply
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        return [driver_supply [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return VDD
}

# The supplies of all cells that a net reaches, looking through added cells
proc load_supplies {net depth} {
  if {$net eq "NULL" || $depth > 32} {
    return VDD
  }
  set supplies {}
  if {[llength [$net getBTerms]] > 0} {
    lappend supplies VDD
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set supply [supply_of $inst]
    if {$supply ne ""} {
      lappend supplies $supply
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend supplies {*}[load_supplies [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $supplies]
}

# Classify each added cell: it belongs to the FEC domain when the FEC domain
# drives its net, or when only FEC cells read it; else it is always on
set added {}
foreach inst [$block getInsts] {
  if {[supply_of $inst] eq "" && ![[$inst getMaster] isBlock]} {
    lappend added $inst
  }
}
set fec_cells {}
set aon_cells {}
foreach inst $added {
  set supply VDD
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [driver_supply [$iterm getNet] 0] eq "VDD_FEC"} {
      set supply VDD_FEC
    }
    if {[$iterm isOutputSignal] && [load_supplies [$iterm getNet] 0] eq "VDD_FEC"} {
      set supply VDD_FEC
    }
  }
  if {$supply eq "VDD_FEC"} {
    lappend fec_cells $inst
  } else {
    lappend aon_cells $inst
  }
}
foreach inst $fec_cells {
  odb::dbStringProperty_create $inst supply VDD_FEC
}
foreach inst $aon_cells {
  odb::dbStringProperty_create $inst supply VDD
}

# Move FEC cells into the fence under a u_fec/ name, which the supply rule
# joins to VDD_FEC, and take always-on cells out of it to the nearest side
set gap 4800
set moved 0
set fec_supply [$block findNet VDD_FEC]
foreach inst $fec_cells {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $fec_group addInst $inst
  $inst rename "u_fec\\/[$inst getName]"
  foreach iterm [$inst getITerms] {
    if {$fec_supply ne "NULL" && [[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $fec_supply} {
      $iterm disconnect
      $iterm connect $fec_supply
    }
  }
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$fec_box xMin]), [$fec_box xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$fec_box yMin]), [$fec_box yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr moved
  }
}
set aon_supply [$block findNet VDD]
foreach inst $aon_cells {
  if {[$inst getGroup] eq $fec_group} {
    $fec_group removeInst $inst
  }
  foreach iterm [$inst getITerms] {
    if {$aon_supply ne "NULL" && [[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $aon_supply} {
      $iterm disconnect
      $iterm connect $aon_supply
    }
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$fec_box xMin] || [$box xMin] >= [$fec_box xMax] ||
      [$box yMax] <= [$fec_box yMin] || [$box yMin] >= [$fec_box yMax]} {
    continue
  }
  set sides [list \
    [list [expr {[$box xMax] - [$fec_box xMin] + $gap}] [expr {[$fec_box xMin] - $gap - [$box getDX]}] [$box yMin]] \
    [list [expr {[$fec_box xMax] - [$box xMin] + $gap}] [expr {[$fec_box xMax] + $gap}] [$box yMin]] \
    [list [expr {[$box yMax] - [$fec_box yMin] + $gap}] [$box xMin] [expr {[$fec_box yMin] - $gap - [$box getDY]}]] \
    [list [expr {[$fec_box yMax] - [$box yMin] + $gap}] [$box xMin] [expr {[$fec_box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  $inst setLocation $x $y
  incr moved
}
global_connect
puts "Domains of added cells: [llength $fec_cells] to the FEC fence, [llength $aon_cells] always on, $moved moved"

# Let always-on cells that stand in a unit's fence join it, so that the
# legalizer keeps them there instead of pushing them out of the zone
set joined 0
foreach name {north east} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax] &&
        [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "Unit fences: $joined always-on cells joined the fence they stand in"

# Take each always-on cell added since the last sort that stands just
# outside a unit fence into it, at the middle of the pins it connects, when
# that middle lies inside. The repair puts its new cells on legal sites
# outside the fences, so a hold buffer between a north-strip register and
# an SRAM pin stood in the pin band and drove 440 um of wire from a buf_1
set pulled 0
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
foreach inst $aon_cells {
  if {[$inst getGroup] ne "NULL" || [placed_by_own_step $inst]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [[$other getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  foreach name {north east} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {max([$box xMin] - $cell_x, $cell_x - [$box xMax], [$box yMin] - $cell_y, $cell_y - [$box yMax])}]
    if {$distance < $reach && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      $inst setLocation $x $y
      [$block findGroup $name] addInst $inst
      incr pulled
      break
    }
  }
}
puts "Unit fences: $pulled added always-on cells taken into the fence of their pins"
