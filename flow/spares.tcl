# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Groups by zone and their mixes, as the plan's section Spare cells derives
# them. A control group stands at the middle of the cells of the unit named
# beside it, or of one part of them along the zone when a unit is named
# more than once, and is clocked as that unit's registers are
set spare_zones {
  fec    {groups 8 control {} grid {2 4} row 48}
  north  {groups 5 control {status status u_power_ctrl} row 30}
  west   {groups 2 control {u_rx} row 30}
  south  {groups 3 control {u_rx} row 30}
  column {groups 2 control {} row 30}
  sram   {groups 3 control {} row 30}
}
# The register file's two groups serve the STATUS logic, which placement
# splits either side of the far-end queue SRAM, so each stands at one side's
# cells with five bc_clk flops, as many as release 1.1's fix used
set control_sets {
  status {
    unit u_regs mix status clock bc_clk
    cells {u_regs/status_* u_regs/u_status_reset_sync/* u_regs/u_status_toggle_sync/*
           u_regs/u_status_ack_sync/* u_regs/reg_rdata\[[0-8]\]*}
  }
}
set spare_mixes {
  status  {flop 5 nand2 2 nor2 2 inv 2 buf8 1 mux2 1 xor2 1 aoi21 1 oai21 1 diode 1}
  control {flop 3 nand2 2 nor2 2 inv 2 buf8 1 mux2 1 xor2 1 aoi21 1 oai21 1 diode 1}
  general {flop 1 nand2 2 nor2 2 inv 2 buf4 1 mux2 1 aoi21 1 oai21 1 diode 1}
  fec     {flop 1 nand2 2 nor2 2 inv 2 buf4 1 mux2 1 xor2 2 xnor2 2 aoi21 1 oai21 1 diode 1}
}
set spare_masters {
  flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1
  buf8 sg13g2_buf_8 buf4 sg13g2_buf_4 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1
  aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 diode sg13g2_antennanp
}
set tie_fanout 8

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the zones from the fences and the core
set core [$block getCoreArea]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
set fec_group [$block findGroup fec]
set north_group [$block findGroup north]
set east_group [$block findGroup east]
proc zone_of {x y} {
  global fec_box east_box
  if {$x >= [$east_box xMin]} {
    return sram
  }
  if {$x >= [$fec_box xMax]} {
    return column
  }
  if {$x < [$fec_box xMin]} {
    return west
  }
  if {$y < [$fec_box yMin]} {
    return south
  }
  if {$y >= [$fec_box yMax]} {
    return north
  }
  return fec
}

# Collect the placed logic of each zone, leaving out physical cells
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {_(fill|decap|antenna|tap)} [$master getName]]}]
}
array set zone_cells {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[$inst getGroup] eq $fec_group} {
    set zone fec
  } else {
    set zone [zone_of $x $y]
    if {$zone eq "fec"} {
      continue
    }
  }
  lappend zone_cells($zone) [list $x $y $inst]
}

# Obstacles for a group's site: SRAMs with their halos, and every blockage,
# the pin channels in front of the SRAMs included
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# The SRAM column's gap, between the two transmit SRAMs whose pins face it,
# holds the transmit logic in its pin channels, so a group may stand there
set gap_y0 0
set gap_y1 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box xMin] < [$east_box xMin]} {
    continue
  }
  if {[$inst getOrient] eq "MX" && [$box yMax] > $gap_y0} {
    set gap_y0 [$box yMax]
  }
  if {[$inst getOrient] eq "R0" && ($gap_y1 == 0 || [$box yMin] < $gap_y1)} {
    set gap_y1 [$box yMin]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [$east_box xMin] && [$box yMin] >= $gap_y0 && [$box yMax] <= $gap_y1} {
    continue
  }
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Move a site out of every obstacle to the nearest free point of its zone,
# searching rings of growing radius around it. A group's cells stand in
# rows above its site, and the whole footprint with a margin must be free
proc blocked {x y} {
  global obstacles footprint
  lassign $footprint half height margin
  set left [expr {$x - $half - $margin}]
  set right [expr {$x + $half + $margin}]
  set bottom [expr {$y - $margin}]
  set top [expr {$y + $height + $margin}]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      return 1
    }
  }
  return 0
}
proc zone_box {zone} {
  global core fec_box east_box
  set north_box [lindex [[[ord::get_db_block] findRegion north] getBoundaries] 0]
  switch $zone {
    fec {return [list [$fec_box xMin] [$fec_box yMin] [$fec_box xMax] [$fec_box yMax]]}
    north {return [list [$north_box xMin] [$north_box yMin] [$north_box xMax] [$north_box yMax]]}
    west {return [list [$core xMin] [$core yMin] [$fec_box xMin] [$core yMax]]}
    south {return [list [$fec_box xMin] [$core yMin] [$fec_box xMax] [$fec_box yMin]]}
    column {return [list [$fec_box xMax] [$core yMin] [$east_box xMin] [$core yMax]]}
    sram {return [list [$east_box xMin] [$east_box yMin] [$east_box xMax] [$east_box yMax]]}
  }
}
proc fits {x y zone} {
  global footprint
  lassign $footprint half height margin
  lassign [zone_box $zone] x0 y0 x1 y1
  return [expr {$x - $half - $margin >= $x0 && $x + $half + $margin <= $x1 && $y - $margin >= $y0 &&
                $y + $height + $margin <= $y1 && ![blocked $x $y]}]
}
proc free_site {x y zone} {
  if {[fits $x $y $zone]} {
    return [list $x $y]
  }
  set step [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set ring 1} {$ring <= 100} {incr ring} {
    set radius [expr {$ring * $step}]
    for {set index 0} {$index < 32} {incr index} {
      set angle [expr {$index * 3.14159265 / 16}]
      set cx [expr {round($x + $radius * cos($angle))}]
      set cy [expr {round($y + $radius * sin($angle))}]
      if {[fits $cx $cy $zone]} {
        return [list $cx $cy]
      }
    }
  }
  utl::error FLW 940 "No free site for a spare group near ([microns $x], [microns $y]) in zone $zone."
}

# Choose each zone's sites as the centres of its logic: start from the cells
# farthest from the groups already placed and move each centre to the middle
# of the cells nearest it, so that every cell is near a group. The control
# groups' sites stay where they are given
proc long_axis {cells} {
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
}
proc zone_sites {cells count fixed others} {
  set sorted [lsort -integer -index [long_axis $cells] $cells]
  set centres $fixed
  if {[llength $centres] == 0 && [llength $others] == 0} {
    lappend centres [lrange [lindex $sorted [expr {[llength $sorted] / (2 * $count)}]] 0 1]
  }

  # Seed each further site at the cell farthest from the always-on groups so
  # far, in this zone and the zones before it. Seeds spread evenly along the
  # zone left the north strip's east end, beyond the far-end queue SRAM,
  # 552 um from a group
  while {[llength $centres] < $count} {
    set farthest {}
    set farthest_distance -1
    foreach cell $cells {
      lassign $cell x y
      set nearest {}
      foreach centre [concat $centres $others] {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest [list $x $y]
      }
    }
    lappend centres $farthest
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach cell $cells {
      lassign $cell x y
      set best 0
      set best_distance {}
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set next $fixed
    foreach sum [lrange $sums [llength $fixed] end] centre [lrange $centres [llength $fixed] end] {
      lassign $sum sx sy n
      lappend next [expr {$n == 0 ? $centre : [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]]}]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  return $centres
}

# Sites on a grid over a box, column by column, such as one in each half
# of every lane band
proc grid_sites {box columns rows} {
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend sites [list [expr {round([$box xMin] + ($column + 0.5) * [$box dx] / $columns)}] \
                          [expr {round([$box yMin] + ($row + 0.5) * [$box dy] / $rows)}]]
    }
  }
  return $sites
}

# Bring a site that falls on a delay SRAM or its halo down to the height of
# the SRAM's pin channel, so that its group stands just west of the channel.
# Beside the SRAM itself the group was 581 um from the cells east of the
# channel in the bands of 262.71 um
proc beside_channel {x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {u_fec\\/*} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin ||
        $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
      continue
    }
    set beside {}
    foreach blockage [$block getBlockages] {
      set channel [$blockage getBBox]
      if {[$blockage isSoft] && [$channel xMin] == [$box xMin] && [$channel yMax] <= [$box yMin] &&
          ($beside eq {} || [$channel yMax] > [lindex $beside 1])} {
        set beside [list [$channel yMin] [$channel yMax]]
      }
    }
    if {$beside ne {}} {
      return [list $x [expr {([lindex $beside 0] + [lindex $beside 1]) / 2}]]
    }
  }
  return [list $x $y]
}

# Name a group after the unit that most of the named cells around it belong
# to, two levels deep in the FEC domain
proc unit_near {cells x y} {
  set ranked {}
  foreach cell $cells {
    lassign $cell cx cy inst
    set name [string map {"\\/" /} [$inst getName]]
    set depth [llength [split $name /]]
    if {![regexp {^u_} $name] || $depth < 2 || ([string match u_fec/* $name] && $depth < 3)} {
      continue
    }
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $name]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 31] {
    set parts [split [lindex $entry 1] /]
    set unit [lindex $parts 0]
    if {$unit eq "u_fec" && [llength $parts] > 2} {
      set unit u_fec/[lindex $parts 1]
    }
    dict incr votes $unit
  }
  set best {}
  dict for {unit count} $votes {
    if {$best eq {} || $count > [lindex $best 1]} {
      set best [list $unit $count]
    }
  }
  return [lindex $best 0]
}

# The clock net that a register's clock comes from: the port, or the FEC
# root gate's output inside the domain, looking through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return NULL
    }
    if {[string match u_fec_root_gate* [$driver getName]]} {
      return $net
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# The clock root that most of the 16 registers nearest a site share
proc clock_near {cells x y} {
  set ranked {}
  foreach cell $cells {
    lassign $cell cx cy inst
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $clock]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 15] {
    set root [clock_root [lindex $entry 1]]
    if {$root ne "NULL"} {
      dict incr votes $root
    }
  }
  set best {}
  dict for {root count} $votes {
    if {$best eq {} || $count > [lindex $best 1]} {
      set best [list $root $count]
    }
  }
  if {$best eq {}} {
    utl::error FLW 941 "No clocked register near ([microns $x], [microns $y])."
  }
  return [lindex $best 0]
}

# Tie cells of a group: a new one each time the last has its fanout
proc tie_pin {kind} {
  global tie_state tie_fanout group_prefix group_supply group_fence site_x site_y db block
  if {![info exists tie_state($kind)] || [lindex $tie_state($kind) 1] >= $tie_fanout} {
    set master [$db findMaster [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
    set count [expr {[info exists tie_state(count_$kind)] ? $tie_state(count_$kind) : 0}]
    set name "${group_prefix}tie[expr {$kind eq "low" ? "lo" : "hi"}]_$count"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {"\\/" _} $name]_net]
    [$tie findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
    set_spare_cell $tie
    lappend ::spare_held $tie $net
    set tie_state(count_$kind) [expr {$count + 1}]
    set tie_state($kind) [list $net 0]
  }
  lassign $tie_state($kind) net used
  set tie_state($kind) [list $net [expr {$used + 1}]]
  return $net
}

# Place a new spare beside the last one, row by row around the site
proc set_spare_cell {inst} {
  global group_supply group_fence site_x site_y spare_cursor block
  lassign $spare_cursor x y row_end
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$x + $width > $row_end} {
    set x [expr {$row_end - $::row_width}]
    set y [expr {$y + $height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set spare_cursor [list [expr {$x + $width}] $y $row_end]
  odb::dbStringProperty_create $inst supply $group_supply
  if {$group_fence ne "NULL"} {
    $group_fence addInst $inst
  }
}

# Build the groups zone by zone
set spare_held {}
set spare_count 0
set spare_area 0
set group_index 0
set flop_master [$db findMaster [dict get $spare_masters flop]]
set aon_sites {}
foreach {zone setting} $spare_zones {
  if {![info exists zone_cells($zone)]} {
    utl::error FLW 942 "Zone $zone holds no placed logic for spare cells."
  }
  set cells $zone_cells($zone)
  set count [dict get $setting groups]

  # Fix a control site at the middle of its unit's cells, or of each part
  # of them along the zone when the unit is named more than once
  set fixed {}
  set fixed_units {}
  set control [dict get $setting control]
  foreach unit [lsort -unique $control] {
    set patterns [list "$unit/*"]
    set set_unit $unit
    set mix control
    set set_clock {}
    if {[dict exists $control_sets $unit]} {
      set patterns [dict get $control_sets $unit cells]
      set set_unit [dict get $control_sets $unit unit]
      set mix [dict get $control_sets $unit mix]
      set set_clock [dict get $control_sets $unit clock]
    }
    set unit_cells {}
    foreach cell $cells {
      set name [string map {"\\/" /} [[lindex $cell 2] getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend unit_cells $cell
          break
        }
      }
    }
    if {[llength $unit_cells] == 0} {
      utl::error FLW 943 "No cell of $unit in zone $zone for a control group."
    }
    set axis [long_axis $cells]
    set unit_cells [lsort -integer -index $axis $unit_cells]
    set parts [llength [lsearch -all $control $unit]]

    # Split a set at its widest gaps along the zone, where an SRAM parts
    # its cells, and a unit into parts of equal count
    set bounds {}
    if {[dict exists $control_sets $unit]} {
      set gaps {}
      for {set index 1} {$index < [llength $unit_cells]} {incr index} {
        lappend gaps [list [expr {[lindex $unit_cells $index $axis] - [lindex $unit_cells [expr {$index - 1}] $axis]}] $index]
      }
      set bounds [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 0 $gaps] 0 [expr {$parts - 2}]] {lindex $gap 1}]]
    } else {
      for {set part 1} {$part < $parts} {incr part} {
        lappend bounds [expr {$part * [llength $unit_cells] / $parts}]
      }
    }
    set bounds [concat 0 $bounds [llength $unit_cells]]
    for {set part 0} {$part < $parts} {incr part} {
      set first [lindex $bounds $part]
      set last [expr {[lindex $bounds [expr {$part + 1}]] - 1}]
      set sum_x 0.0
      set sum_y 0.0
      foreach cell [lrange $unit_cells $first $last] {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
      }
      set n [expr {$last - $first + 1}]
      lappend fixed [list [expr {round($sum_x / $n)}] [expr {round($sum_y / $n)}]]
      lappend fixed_units [list $set_unit [lrange $unit_cells $first $last] $mix $set_clock]
    }
  }
  # Footprint of the zone's largest group, in rows of the zone's width, with
  # 8 um to spare for legalization, which moved flops of a group beside a
  # pin channel into it when 3 um were left: the FEC groups lie in two rows
  set row_width [expr {[dict get $setting row] * $dbu}]
  set widest 0
  foreach mix [concat [expr {$zone eq "fec" ? "fec" : "general"}] [lsort -unique [lmap unit $fixed_units {lindex $unit 2}]]] {
    set width 0
    dict for {kind number} [dict get $spare_mixes $mix] {
      set master [$db findMaster [dict get $spare_masters $kind]]
      incr width [expr {$number * [$master getWidth]}]
    }
    set widest [expr {max($widest, $width + 6 * [[$db findMaster sg13g2_tielo] getWidth])}]
  }
  set rows [expr {int(ceil($widest / double($row_width)))}]
  set footprint [list [expr {$row_width / 2}] [expr {$rows * [$flop_master getHeight]}] [expr {8 * $dbu}]]

  if {[dict exists $setting grid]} {
    set centres [lmap centre [grid_sites $fec_box {*}[dict get $setting grid]] { beside_channel {*}$centre }]
  } else {
    set centres [zone_sites $cells $count $fixed $aon_sites]
  }
  # Keep each group's footprint clear of the groups placed before it
  set sites {}
  lassign $footprint half height
  foreach centre $centres {
    lassign [free_site {*}$centre $zone] site_x site_y
    lappend sites [list $site_x $site_y]
    if {$zone ne "fec"} {
      lappend aon_sites [list $site_x $site_y]
    }
    lappend obstacles [list [expr {$site_x - $half}] $site_y [expr {$site_x + $half}] [expr {$site_y + $height}]]
  }

  foreach site $sites index [lsearch -all $sites *] {
    lassign $site site_x site_y
    if {$index < [llength $fixed_units]} {
      lassign [lindex $fixed_units $index] unit unit_cells mix set_clock
      if {$set_clock ne {}} {
        set clock [[$block findBTerm $set_clock] getNet]
      } else {
        set clock [clock_near $unit_cells $site_x $site_y]
      }
    } else {
      set mix [expr {$zone eq "fec" ? "fec" : "general"}]
      set unit [unit_near $cells $site_x $site_y]
      set clock [clock_near $cells $site_x $site_y]
    }
    set group_prefix "[string map {/ \\/} $unit]\\/spare_g${group_index}_"
    if {$zone eq "fec"} {
      set group_supply VDD_FEC
      set group_fence $fec_group
    } else {
      set group_supply VDD
      set group_fence [expr {$zone eq "north" ? $north_group : ($zone eq "sram" ? $east_group : "NULL")}]
    }
    set spare_cursor [list [expr {$site_x - $row_width / 2}] $site_y [expr {$site_x + $row_width / 2}]]
    array unset tie_state
    set kinds {}
    dict for {kind number} [dict get $spare_mixes $mix] {
      set master [$db findMaster [dict get $spare_masters $kind]]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master "${group_prefix}${kind}_$index"]
        set_spare_cell $inst
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

        # Hold a flop's reset off and its data low, clocked from the tree
        # of its neighbours; gates keep every input tied
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm D] connect [tie_pin low]
          [$inst findITerm RESET_B] connect [tie_pin high]
          continue
        }
        lappend spare_held $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [tie_pin low]
          }
        }
      }
      lappend kinds "$number $kind"
    }
    foreach kind {low high} {
      if {[info exists tie_state(count_$kind)]} {
        incr spare_count $tie_state(count_$kind)
        set master [$db findMaster [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
        set spare_area [expr {$spare_area + $tie_state(count_$kind) * [$master getWidth] * [$master getHeight]}]
      }
    }
    puts [format "Spare group %d: %s, %s mix, %s at (%.1f, %.1f), clock %s" $group_index $zone $mix $unit \
            [microns $site_x] [microns $site_y] [$clock getName]]
    incr group_index
  }
}

# Keep repair and resizing off the gates, the tie cells and their nets once
# they are wired. The flops stay free, because the tree builder must reach
# their clock pins
global_connect
foreach object $spare_held {
  $object setDoNotTouch 1
}
puts [format "Spares: %d groups, %d cells, %.0f um2" $group_index $spare_count [expr {$spare_area / double($dbu * $dbu)}]]
