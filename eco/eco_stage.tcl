# Functional ECO on a routed database

set started [clock seconds]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set threads $::env(ECO_THREADS)
set_thread_count $threads
set fanout_limit 8
set prefix $::env(ECO_PREFIX)

proc report {text} {
  puts "eco: $text"
}

proc fail {text} {
  puts "FAIL: eco: $text"
  exit 1
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shapes of a net's wire, sorted, to tell later whether routing changed it
proc wire_signature {net} {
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
      set kind [expr {$via eq "NULL" ? "via" : [$via getName]}]
    } else {
      set kind [[$shape getTechLayer] getName]
    }
    lappend items [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $items]
}
set old_wires [dict create]

# Start the incremental global route before any change, so that the router
# follows every edit
source $::env(ECO_FASTROUTE)
global_route -start_incremental -allow_congestion

# Read the cones
set added_registers {}
set changed_registers {}
set cone_cells {}
set connections {}

proc eco_register {name master pins} {
  lappend ::added_registers [list $name $master [dict get $pins Q]]
}

proc eco_changed {name} {
  lappend ::changed_registers $name
}

proc eco_cell {name master pins} {
  lappend ::cone_cells [list $name $master $pins]
}

proc eco_connect {name pin reference} {
  lappend ::connections [list $name $pin $reference]
}

source $::env(ECO_CONES)
report "[llength $added_registers] new registers, [llength $changed_registers] changed, [llength $cone_cells] cone cells"

# Nets of the cones
proc new_net {name} {
  set full "${::prefix}_$name"
  set net [[ord::get_db_block] findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $full]
    lappend ::created_nets $net
  }
  return $net
}

# Pick, for an existing signal, the net in its buffer tree with the most
# room for another load. Buffers inside the FEC fence are passed by, since
# their outputs are on the switched supply. A port's own net is left out,
# so that its input buffers stay its only loads
proc with_room {net} {
  set fec_group [[ord::get_db_block] findGroup fec]
  set candidates [list $net]
  set index 0
  while {$index < [llength $candidates]} {
    set candidate [lindex $candidates $index]
    incr index
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [[$iterm getInst] getGroup] ne $fec_group} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend candidates [$output getNet]
          }
        }
      }
    }
  }
  set best NULL
  set best_room -1
  foreach candidate $candidates {
    if {[llength [$candidate getBTerms]] > 0} {
      continue
    }
    set room [expr {$::fanout_limit - [sink_count $candidate]}]
    if {$room > $best_room} {
      set best $candidate
      set best_room $room
    }
  }
  if {$best eq "NULL"} {
    fail "no net behind the buffers of [$net getName]"
  }
  if {$best_room >= 1} {
    return $best
  }

  # Buffer a full net: the buffer takes one of its loads, and its output
  # has room for the new ones
  set moved NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set moved $iterm
      break
    }
  }
  if {$moved eq "NULL"} {
    fail "no load of the full net [$best getName] can move behind a buffer"
  }
  incr ::fanout_buffers
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(ECO_BUFFER)] \
    "${::prefix}_fanout_$::fanout_buffers"]
  set group [[$moved getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  lappend ::new_insts $buffer
  set output [odb::dbNet_create [ord::get_db_block] "${::prefix}_fanout_net_$::fanout_buffers"]
  lappend ::created_nets $output
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  $moved disconnect
  $moved connect $output
  dict set ::touched [$best getName] 1
  report "buffered [$best getName]: [[$moved getInst] getName]/[[$moved getMTerm] getName] moves behind [$buffer getName]"
  return $output
}

proc resolve {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      return [new_net [lindex $reference 1]]
    }
    pin {
      set iterm [[inst_named [lindex $reference 1]] findITerm [lindex $reference 2]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net on [join [lrange $reference 1 2] /]"
      }
      return [with_room [$iterm getNet]]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} {
        fail "no port [lindex $reference 1]"
      }

      # Take the signal behind the port's input buffers, which must stay its
      # only loads but for antenna diodes
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] &&
            [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          fail "port [lindex $reference 1] drives [[$iterm getInst] getName] without a buffer"
        }
      }
      return [with_room [$bterm getNet]]
    }
  }
  fail "unknown reference $reference"
}

# Disconnect the changed registers' next state and sweep the logic that
# drives nothing else
set created_nets {}
set fanout_buffers 0
set new_insts {}
set swept {}
set touched [dict create]
set worklist {}
foreach name $changed_registers {
  set iterm [[inst_named $name] findITerm D]
  set net [$iterm getNet]
  dict set touched [$net getName] 1
  $iterm disconnect
  lappend worklist [$net getName]
}

proc loads_left {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

while {[llength $worklist] > 0} {
  set net [$block findNet [lindex $worklist 0]]
  set worklist [lrange $worklist 1 end]
  if {$net eq "NULL" || [loads_left $net]} {
    continue
  }
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend swept [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [llength [lsearch -all -inline [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] != 1} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend worklist [$input getName]
  }
}
report "swept [llength $swept] cells"
foreach line $swept {
  puts "  swept $line"
}

# Scan flops for the new registers, but for the first stages of
# synchronizers, which a chain must not pass
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set unscanned_patterns [split $::env(ECO_UNSCANNED)]
set scanned {}
set group [[inst_named [lindex $changed_registers 0]] getGroup]
foreach register $added_registers {
  lassign $register name master q_net
  set scan 1
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set scan 0
    }
  }
  set lib_master [expr {$scan ? $scan_master : [[ord::get_db] findMaster $master]}]
  set inst [odb::dbInst_create $block $lib_master $name]
  $group addInst $inst
  [$inst findITerm Q] connect [new_net $q_net]
  lappend new_insts $inst
  if {$scan} {
    lappend scanned $inst
  }
  report "register $name as [$lib_master getName][expr {$scan ? "" : ", out of the chains"}]"
}

# Cone cells
foreach cell $cone_cells {
  lassign $cell name master pins
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master "${prefix}_$name"]
  $group addInst $inst
  lappend new_insts $inst
  foreach {pin reference} $pins {
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}
foreach connection $connections {
  lassign $connection name pin reference
  set net [resolve $reference]
  [[inst_named $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}
# Buffer the new nets that synthesis left over the fanout limit, which the
# flow's repair would have split
foreach net $created_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  incr fanout_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_BUFFER)] "${prefix}_fanout_$fanout_buffers"]
  $group addInst $buffer
  lappend new_insts $buffer
  set output [odb::dbNet_create $block "${prefix}_fanout_net_$fanout_buffers"]
  lappend created_nets $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm [lrange $loads [expr {$fanout_limit - 1}] end] {
    $iterm disconnect
    $iterm connect $output
  }
  dict set touched [$output getName] 1
  report "buffered [$net getName]: [expr {[llength $loads] - $fanout_limit + 1}] of its [llength $loads] loads move behind [$buffer getName]"
}
report "[llength $new_insts] cells added"

# Place each new cell at the mean of the cells it connects to
proc connected_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [inst_center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# Keep the targets inside the fence of the changed registers
set region [lindex [[$group getRegion] getBoundaries] 0]
foreach box [[$group getRegion] getBoundaries] {
  report "region [[$group getRegion] getName] box [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
proc center_cells {insts rounds region} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set points [connected_points $inst]
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set x [expr {min(max(round($x / [llength $points]), [$region xMin]), [$region xMax] - 10 * $dbu)}]
      set y [expr {min(max(round($y / [llength $points]), [$region yMin]), [$region yMax] - 10 * $dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
center_cells $new_insts 8 $region

# Pick the net of a signal nearest a cell, among those with room whose
# driver stands in the cell's own fence. For a clock, take only leaves that
# already clock flops, whose arrival the tree has balanced; leaves that feed
# only clock gates arrive early
proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_with_room {inst pattern {flops_only 0}} {
  lassign [inst_center $inst] x y
  set fec_group [[ord::get_db_block] findGroup fec]
  set region [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
  set best NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]] || [sink_count $net] >= $::fanout_limit} {
      continue
    }
    if {$flops_only && ![clocks_flops $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] getGroup] eq $fec_group} {
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    if {$dx < [$region xMin] || $dx > [$region xMax] || $dy < [$region yMin] || $dy > [$region yMax]} {
      continue
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no net matching $pattern with room near [$inst getName]"
  }
  return $best
}

# Clock the new registers through a buffer of their own at their centre,
# fed by the nearest leaf of their clock tree with room. The leaves by the
# register file are full, and one load more keeps a leaf's slew
set registers [lmap register $added_registers {inst_named [lindex $register 0]}]
set x 0
set y 0
foreach inst $registers {
  lassign [$inst getLocation] rx ry
  set x [expr {$x + $rx}]
  set y [expr {$y + $ry}]
}
set clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)] "${prefix}_clock_buffer"]
$group addInst $clock_buffer
$clock_buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
$clock_buffer setPlacementStatus PLACED
lappend new_insts $clock_buffer
set leaf [nearest_with_room $clock_buffer $::env(ECO_CLOCK_LEAVES)]
[$clock_buffer findITerm A] connect $leaf
dict set touched [$leaf getName] 1
set clock_net [new_net clock]
[$clock_buffer findITerm X] connect $clock_net
foreach inst $registers {
  [$inst findITerm CLK] connect $clock_net
}
lassign [inst_center [[driver_of $leaf] getInst]] lx ly
lassign [inst_center $clock_buffer] bx by
report [format "clock of %d new registers through %s from %s, driven %.0f um away" [llength $registers] \
  [$clock_buffer getName] [$leaf getName] [expr {(abs($lx - $bx) + abs($ly - $by)) / double($dbu)}]]
lappend registers $clock_buffer

# Make room: take out the fill cells around each new cell
set fill_masters [split $::env(FILL_CELLS)]
set window [expr {round($::env(ECO_FILL_WINDOW) * $dbu)}]
set boxes {}
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
report "took out $removed_fill fill cells"

# Legalize the new cells with every other cell held in place, the new
# registers and their clock buffer first, so that they keep their places
set held [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set held [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
set targets [dict create]
foreach inst $new_insts {
  dict set targets [$inst getName] [$inst getLocation]
}
set xs [lsort -real [lmap inst $new_insts {expr {[lindex [$inst getLocation] 0] / double($dbu)}}]]
set ys [lsort -real [lmap inst $new_insts {expr {[lindex [$inst getLocation] 1] / double($dbu)}}]]
set count [llength $new_insts]
report [format "targets from x %.0f to %.0f (middle half %.0f to %.0f), y %.0f to %.0f (middle half %.0f to %.0f) um" \
  [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {$count / 4}]] [lindex $xs [expr {3 * $count / 4}]] \
  [lindex $ys 0] [lindex $ys end] [lindex $ys [expr {$count / 4}]] [lindex $ys [expr {3 * $count / 4}]]]
foreach inst $new_insts {
  if {[lsearch -exact $registers $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $new_insts {
  $inst setPlacementStatus [expr {[lsearch -exact $registers $inst] < 0 ? "PLACED" : "LOCKED"}]
}
detailed_placement
foreach inst $registers {
  $inst setPlacementStatus PLACED
}
set displacement 0
set largest 0
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    fail "[$inst getName] was not placed"
  }
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  set displacement [expr {$displacement + $distance}]
  set largest [expr {max($largest, $distance)}]
}
report [format "new cells moved %.1f um on average and %.1f um at most from their targets" \
  [expr {$displacement / [llength $new_insts]}] $largest]
report "placed [llength $new_insts] cells; [dict size $held] cells held"

# Stitch the new scan flops into the chain of the nearest scan flop on the
# same clock tree, ahead of it
if {[llength $scanned] > 0} {
  set first [lindex $scanned 0]
  lassign [inst_center $first] x y
  set after NULL
  set after_distance 0
  foreach inst [$group getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match $::env(ECO_CLOCK_LEAVES) [$clock getName]]} {
      continue
    }
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$after eq "NULL" || $distance < $after_distance} {
      set after $inst
      set after_distance $distance
    }
  }
  if {$after eq "NULL"} {
    fail "no scan flop on the clock tree to stitch ahead of"
  }
  set chain_in [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  dict set touched [$chain_in getName] 1
  set previous $chain_in
  foreach inst $scanned {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    set enable [nearest_with_room $inst $::env(ECO_SCAN_ENABLE)]
    [$inst findITerm SCE] connect $enable
    dict set touched [$enable getName] 1
    dict set touched [$previous getName] 1
  }
  [$after findITerm SCD] connect $previous
  report "stitched [lmap inst $scanned {$inst getName}] ahead of [$after getName]"
}

# Route again every net whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set old_wires $name [wire_signature $net]
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
report "[llength $created_nets] new nets, wires taken off $rerouted changed nets"

# Route again the nets whose low wires pass over a new cell, which would
# shut in its pins
set access_layers [split $::env(ECO_ACCESS_LAYERS)]
set margin [expr {round($::env(ECO_ACCESS_MARGIN) * $dbu)}]
set cell_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc over_new_cell {x0 y0 x1 y1} {
  foreach box $::cell_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}
set released {}
if {$::env(ECO_HOLD_WIRES)} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set low [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set low [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $access_layers $low] >= 0 &&
          [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend released [$net getName]
        dict set touched [$net getName] 1
        dict set old_wires [$net getName] [wire_signature $net]
        odb::dbWire_destroy $wire
        break
      }
    }
  }
  report "[llength $released] nets pass over new cells and are routed again: [lrange $released 0 19]"
}

# Hold the wires of every other net: as special nets the routers leave them
# where they are and route around them
set held_nets {}
if {$::env(ECO_HOLD_WIRES)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      $net setSpecial
      lappend held_nets $net
    }
  }
  report "held the wires of [llength $held_nets] nets"
}
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Repair antennas where the new wires need it
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}
set antenna_faults [check_antennas]

foreach net $held_nets {
  $net clearSpecial
}

# Fill the gaps again and release the held cells
filler_placement $fill_masters
foreach name [dict keys $held] {
  [$block findInst $name] setPlacementStatus PLACED
}
global_connect
report "antenna faults left: $antenna_faults"
# Record what changed: removed cells, new clock sinks, and nets routed again
set record [open $::env(ECO_CHANGES) w]
foreach line $swept {
  puts $record "removed_cell [lindex $line 0]"
}
foreach register $added_registers {
  puts $record "clock_sink [lindex $register 0]"
}
puts $record "clock_sink [$clock_buffer getName]"
set new_names [lmap net $created_nets {$net getName}]
set same 0
foreach name [lsort [dict keys $touched]] {
  if {[lsearch -exact $new_names $name] >= 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $old_wires $name] && [dict get $old_wires $name] eq [wire_signature $net]} {
    incr same
    puts $record "same_route $name"
  } else {
    puts $record "rerouted_net $name"
  }
}
report "$same nets routed again came out as before"
foreach name [lsort $new_names] {
  puts $record "new_net $name"
}
close $record
write_db $::env(ECO_OUT_DB)
report "wrote $::env(ECO_OUT_DB) in [expr {[clock seconds] - $started}] s"
