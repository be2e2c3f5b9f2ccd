# Reset trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fec_group [$block findGroup fec]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
set core [$block getCoreArea]
set tree_fanout 8
set leaf_master sg13g2_buf_2
set branch_master sg13g2_buf_8

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffers that layout added, as against cells that synthesis named
proc layout_buffer {inst} {
  set name [string map {"u_fec\\/" ""} [$inst getName]]
  return [expr {[regexp {_(buf|inv)_} [[$inst getMaster] getName]] && ![regexp {^(u_|_[0-9]+_$)} $name]}]
}

# Move a cell to the middle of the cells that it drives
proc move_to_loads {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# Take the layout's buffers off a net and join every load to it again.
# Placement's timing repair may have put in an inverter that feeds logic
# rebuilt for the inverted level, so an inverter stays as a load of the tree,
# moved to the middle of its own loads, since the repair may have left it
# in another zone
proc strip_buffers {root} {
  set loads {}
  set buffers {}
  set inverters 0
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[layout_buffer $inst] && [regexp {_inv_} [[$inst getMaster] getName]]} {
          incr inverters
          lappend loads $iterm
          move_to_loads $inst
        } elseif {[layout_buffer $inst]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  if {$inverters > 0} {
    puts "Reset net [$root getName]: $inverters layout inverters kept as loads"
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $root} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    $iterm connect $root
  }
  puts "Reset net [$root getName]: [llength $buffers] layout buffers removed, [llength $loads] loads"
  return $loads
}

# Z-order code of a place, so that groups of neighbours follow each other
proc z_order {x y} {
  set code 0
  set x [expr {$x / 10000}]
  set y [expr {$y / 10000}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set code [expr {$code | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $code
}

# Add one tree buffer that drives a group of nodes; a node is an input pin
# with its place
proc tree_buffer {prefix level index master nodes fence supply} {
  set block [ord::get_db_block]
  set name "${prefix}_${level}_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {"\\/" _} $name]_net]
  set sum_x 0
  set sum_y 0
  foreach node $nodes {
    lassign $node iterm x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  lappend ::reset_tree_objects $buffer $net
  set x [expr {$sum_x / [llength $nodes]}]
  set y [expr {$sum_y / [llength $nodes]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbStringProperty_create $buffer supply $supply
  if {$fence ne "NULL"} {
    $fence addInst $buffer
  }
  return [list [$buffer findITerm A] $x $y]
}

# Build a branch from its loads up: eight neighbours to a buffer at their
# middle, level by level, until at most stop buffers drive the branch
proc branch {prefix loads fence supply stop} {
  global tree_fanout leaf_master branch_master
  set nodes {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend nodes [list $iterm $x $y]
  }
  set level 0
  while {$level == 0 || [llength $nodes] > $stop} {
    set ordered [lsort -integer -index 0 [lmap node $nodes {list [z_order [lindex $node 1] [lindex $node 2]] $node}]]
    set count [expr {([llength $ordered] + $tree_fanout - 1) / $tree_fanout}]
    set parents {}
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * [llength $ordered] / $count}]
      set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
      set group [lmap entry [lrange $ordered $first $last] {lindex $entry 1}]
      set master [expr {$level == 0 ? $leaf_master : $branch_master}]
      lappend parents [tree_buffer $prefix $level $index $master $group $fence $supply]
    }
    set nodes $parents
    incr level
  }
  puts "Reset branch $prefix: [llength $loads] loads, $level levels, [llength $nodes] at the top"
  return $nodes
}

# A trunk buffer at a given place that drives the given nodes
proc trunk_buffer {name x y nodes fence supply} {
  global branch_master
  set node [tree_buffer $name t 0 $branch_master $nodes $fence $supply]
  set inst [[lindex $node 0] getInst]
  $inst setLocation [um $x] [um $y]
  return [list [lindex $node 0] [um $x] [um $y]]
}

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

set reset_tree_objects {}

# Find the core reset: the test-mode choice behind the core reset
# synchronizer, which drives the always-on core_clk registers
set stage2 [$block findInst {u_core_rst\/stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
  utl::error FLW 951 "No core reset synchronizer u_core_rst/stage2."
}
set core_root NULL
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" && ![layout_buffer $inst]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set core_root [$output getNet]
        set core_driver $inst
      }
    }
  }
}
if {$core_root eq "NULL"} {
  utl::error FLW 952 "No core reset net behind u_core_rst/stage2."
}

# Find the FEC reset: the net that most FEC registers' resets come from,
# looking up through the layout's buffers
set roots [dict create]
foreach inst [$fec_group getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![layout_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict incr roots $net
}
set fec_root {}
dict for {net count} $roots {
  if {$fec_root eq {} || $count > [lindex $fec_root 1]} {
    set fec_root [list $net $count]
  }
}
set fec_root [lindex $fec_root 0]
set fec_driver {}
foreach iterm [$fec_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set fec_driver [$iterm getInst]
  }
}
if {$fec_driver eq {} || [$fec_driver getGroup] eq $fec_group} {
  utl::error FLW 953 "The FEC reset [$fec_root getName] is not driven from the always-on side."
}

# Core reset: a buffer beside the synchronizer's choice drives the west
# zone's branch and two trunks, one up the west zone to the north strip and
# one down it and along the south channel to the east column, and each zone
# hangs its branch on the trunk buffer at its entry. No branch enters the
# FEC region, whose registers take the FEC reset alone
set core_loads [strip_buffers $core_root]

# Take always-on loads that global placement left inside the region, where
# a register that fans out to the lanes can be pulled, out to its nearest
# edge, where the legalizer would put them
set pulled 0
set edge_gap [um 5]
foreach iterm $core_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[zone_of $x $y] ne "fec" || [$inst getGroup] eq $fec_group} {
    continue
  }
  set moves [list [list [expr {$y - [$fec_box yMin]}] $x [expr {[$fec_box yMin] - $edge_gap - [[$inst getMaster] getHeight]}]] \
                  [list [expr {[$fec_box yMax] - $y}] $x [expr {[$fec_box yMax] + $edge_gap}]] \
                  [list [expr {$x - [$fec_box xMin]}] [expr {[$fec_box xMin] - $edge_gap - [[$inst getMaster] getWidth]}] $y] \
                  [list [expr {[$fec_box xMax] - $x}] [expr {[$fec_box xMax] + $edge_gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] - new_x new_y
  $inst setLocation $new_x $new_y
  incr pulled
}
if {$pulled > 0} {
  puts "Core reset: $pulled always-on loads moved out of the FEC region to its nearest edge"
}
array set zone_loads {}
foreach iterm $core_loads {
  lassign [[$iterm getInst] getLocation] x y
  lappend zone_loads([zone_of $x $y]) $iterm
}
if {[info exists zone_loads(fec)]} {
  utl::error FLW 954 "The core reset reaches [llength $zone_loads(fec)] cells in the FEC region."
}
set reset_group [$block findGroup core_reset]
set north_group [$block findGroup north]
set east_group [$block findGroup east]
foreach zone {west south north column sram} fence [list NULL NULL $north_group NULL $east_group] {
  set zone_top($zone) {}
  if {[info exists zone_loads($zone)]} {
    set zone_top($zone) [branch core_reset_$zone $zone_loads($zone) $fence VDD 1]
  }
}
set west_x [expr {([$core xMin] + [$fec_box xMin]) / 2 / double($dbu)}]
set south_y [expr {([$core yMin] + [$fec_box yMin]) / 2 / double($dbu)}]
set north_y [expr {[$fec_box yMax] / double($dbu) + 20}]
set column_x [expr {([$fec_box xMax] + [$east_box xMin]) / 2 / double($dbu)}]

# Lay the south trunk from the east end back to the west zone, one buffer
# in every 400 um, taking each branch at the buffer nearest its top
set trunk_step 400.0
set points {}
set span [expr {$column_x - $west_x}]
set steps [expr {int(ceil($span / $trunk_step))}]
for {set index $steps} {$index >= 0} {incr index -1} {
  lappend points [expr {$west_x + $span * $index / $steps}]
}
set taps [dict create]
foreach zone {south column sram} {
  foreach node $zone_top($zone) {
    set x [microns [lindex $node 1]]
    set nearest 0
    foreach point $points index [lsearch -all $points *] {
      if {abs($point - $x) < abs([lindex $points $nearest] - $x)} {
        set nearest $index
      }
    }
    dict lappend taps $nearest $node
  }
}
set next {}
set trunk_count 0
foreach point $points index [lsearch -all $points *] {
  set nodes $next
  if {[dict exists $taps $index]} {
    lappend nodes {*}[dict get $taps $index]
  }
  if {[llength $nodes] == 0} {
    continue
  }
  set next [list [trunk_buffer core_reset_south_$index $point $south_y $nodes NULL VDD]]
  incr trunk_count
}
set south_trunk [lindex $next 0]
set north_trunk [trunk_buffer core_reset_north $west_x $north_y $zone_top(north) NULL VDD]
incr trunk_count
lassign [$core_driver getLocation] x y
set core_top [tree_buffer core_reset_root t 0 $branch_master \
                [concat $zone_top(west) [list $south_trunk $north_trunk]] $reset_group VDD]
[[lindex $core_top 0] getInst] setLocation $x $y
[lindex $core_top 0] connect $core_root
incr trunk_count
puts "Core reset tree: $trunk_count trunk buffers, branches [join [lmap zone {west south north column sram} {
  expr {[info exists zone_loads($zone)] ? "$zone [llength $zone_loads($zone)]" : "$zone 0"}}] {, }]"

# FEC reset: a buffer beside the power controller's choice drives one
# buffer just inside the region's north edge, clear of the delay SRAM's
# halo, which drives the top of the domain's own tree
set fec_loads [strip_buffers $fec_root]
foreach iterm $fec_loads {
  if {[[$iterm getInst] getGroup] ne $fec_group} {
    utl::error FLW 955 "The FEC reset reaches [[$iterm getInst] getName] outside the FEC domain."
  }
}
set fec_top [branch "u_fec\\/fec_reset" $fec_loads $fec_group VDD_FEC $tree_fanout]
lassign [$fec_driver getLocation] driver_x driver_y
set entry_x $driver_x
set entry_y [expr {[$fec_box yMax] - [um 12]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] xMin]}]
  if {$entry_y > [$box yMin] - $margin && $entry_y < [$box yMax] + $margin &&
      $entry_x > [$box xMin] - $margin - [um 10] && $entry_x < [$box xMax] + $margin + [um 10]} {
    set entry_x [expr {[$box xMin] - $margin - [um 10]}]
  }
}
set entry_x [expr {max($entry_x, [$fec_box xMin] + [um 30])}]
set entry [trunk_buffer "u_fec\\/fec_reset_entry" [microns $entry_x] [microns $entry_y] $fec_top $fec_group VDD_FEC]
set fec_top_buffer [tree_buffer fec_reset_root t 0 $branch_master [list $entry] \
                      [$fec_driver getGroup] VDD]
[[lindex $fec_top_buffer 0] getInst] setLocation $driver_x $driver_y
[lindex $fec_top_buffer 0] connect $fec_root
puts [format "FEC reset tree: from %s at (%.1f, %.1f), entering at (%.1f, %.1f)" [$fec_driver getName] \
        [microns $driver_x] [microns $driver_y] [microns $entry_x] [microns $entry_y]]
global_connect

# Keep repair off the trees: left free, power recovery shrank their buffers
# and slew and fanout repair then strung chains of its own below them, 23
# levels deep on the core reset
lappend reset_tree_objects $core_root $fec_root
foreach object $reset_tree_objects {
  $object setDoNotTouch 1
}
puts "Reset trees: [llength $reset_tree_objects] buffers and nets held from repair"
