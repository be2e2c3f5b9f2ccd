# Global routes of the always-on nets around the fence

# The global router takes the short way over the FEC region for always-on
# nets, and the detailed router also strays a track or two over the edge of
# a crowded zone. Route the always-on nets again with no room over the
# fence and a margin of two gcells around it, and give the detailed router
# those routes as guides, cut at the fence's edge. Every other net keeps its
# guides
set block [ord::get_db_block]
set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set ::fence [list [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# The global router's cells are 7.2 um here, and the margin about two
set ::gcell [expr {round(7.2 * $dbu)}]
set margin 15.0

# Find the always-on nets: signal nets without a pin on an FEC cell
proc always_on_nets {} {
  set fec_group [[ord::get_db_block] findGroup fec]
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set fec_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getGroup] eq $fec_group} {
        set fec_pin 1
        break
      }
    }
    if {!$fec_pin} {
      dict set found [$net getName] 1
    }
  }
  return $found
}

# The parts of a rectangle that lie outside the fence
proc outside_fence {rect} {
  lassign $rect bx0 by0 bx1 by1
  lassign $::fence fx0 fy0 fx1 fy1
  if {$bx0 >= $fx1 || $bx1 <= $fx0 || $by0 >= $fy1 || $by1 <= $fy0} {
    return [list $rect]
  }
  set pieces {}
  if {$bx0 < $fx0} {
    lappend pieces [list $bx0 $by0 $fx0 $by1]
  }
  if {$bx1 > $fx1} {
    lappend pieces [list $fx1 $by0 $bx1 $by1]
  }
  set mx0 [expr {max($bx0, $fx0)}]
  set mx1 [expr {min($bx1, $fx1)}]
  if {$by0 < $fy0} {
    lappend pieces [list $mx0 $by0 $mx1 $fy0]
  }
  if {$by1 > $fy1} {
    lappend pieces [list $mx0 $fy1 $mx1 $by1]
  }
  return $pieces
}

# Route every net with the fence and its margin closed, and turn the routes
# of the always-on nets into guides of one gcell around each segment without
# the part over the fence. Return the guides, and the nets that the router
# still took more than a gcell deep over the fence
set routes_file [file join $::env(OBJECTS_DIR) fence_routes.txt]
proc route_around {aon_nets routes_file} {
  global_route -allow_congestion -congestion_iterations 10
  write_global_route_segments $routes_file
  lassign $::fence fx0 fy0 fx1 fy1
  set half [expr {$::gcell / 2}]
  set guides [dict create]
  set deep [dict create]
  set routes [open $routes_file]
  set name ""
  while {[gets $routes line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set name $line
    }
    if {[llength $fields] != 6 || ![dict exists $aon_nets $name]} {
      continue
    }
    lassign $fields sx0 sy0 layer0 sx1 sy1 layer1
    if {min($sx0, $sx1) < $fx1 - $::gcell && max($sx0, $sx1) > $fx0 + $::gcell &&
        min($sy0, $sy1) < $fy1 - $::gcell && max($sy0, $sy1) > $fy0 + $::gcell} {
      dict set deep $name 1
    }
    set rect [list [expr {min($sx0, $sx1) - $half}] [expr {min($sy0, $sy1) - $half}] \
                [expr {max($sx0, $sx1) + $half}] [expr {max($sy0, $sy1) + $half}]]
    foreach piece [outside_fence $rect] {
      dict lappend guides $name "[join $piece { }] $layer0"
      if {$layer1 ne $layer0} {
        dict lappend guides $name "[join $piece { }] $layer1"
      }
    }
  }
  close $routes
  return [list $guides [dict keys $deep]]
}

# Close every layer over the cell blockages at the fence's corners, where
# the detailed router would otherwise take always-on wires across a corner,
# and the horizontal layers in a band of three tracks inside the north and
# south edges, whose rows reach them through Metal2. The channels beside
# those edges are full, and the router would otherwise run always-on wires
# along the first tracks over the fence
set tech [ord::get_db_tech]
set corners 0
lassign $::fence fx0 fy0 fx1 fy1
set band [expr {round(1.3 * $dbu)}]
foreach {y0 y1} [list $fy0 [expr {$fy0 + $band}] [expr {$fy1 - $band}] $fy1] {
  foreach layer {Metal3 Metal5} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $fx0 $y0 $fx1 $y1]
    $obstruction setExceptPGNetsObstruction
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMin] < $fx0 || [$box xMax] > $fx1 || [$box yMin] < $fy0 || [$box yMax] > $fy1} {
    continue
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
  }
  incr corners
}
puts "Fence routes: $corners corners of the fence closed"

# Close the fence and its margin to the global router
set kept_guides [file join $::env(OBJECTS_DIR) fence_kept.guide]
set merged_guides [file join $::env(OBJECTS_DIR) fence_merged.guide]
write_guides $kept_guides
source $::env(FASTROUTE_TCL)
lassign $::fence x0 y0 x1 y1
set closed [list [expr {$x0 / $dbu - $margin}] [expr {$y0 / $dbu - $margin}] \
              [expr {$x1 / $dbu + $margin}] [expr {$y1 / $dbu + $margin}]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment $closed -layer $layer -adjustment 1.0
}
set aon_nets [always_on_nets]
lassign [route_around $aon_nets $routes_file] guides deep

# Where the way around is far longer than the way over, the router keeps to
# the fence. Buffer such nets at the corners on their way, so that each of
# their pieces has a short way round, and route again. Routing again can
# take another net over the fence, such as a scan net that runs round one
# corner, so repeat until none is left. A net left over the fence would be
# wired across it, because its guides stop at the fence's edge
set corner_script [file join [file dirname [info script]] fence_corners.tcl]
set fix_script [file join [file dirname [info script]] domain_fix.tcl]
for {set fence_round 1} {[llength $deep] > 0 && $fence_round <= 3} {incr fence_round} {
  puts "Fence routes, round $fence_round: [llength $deep] always-on nets still over the fence, such as [lrange $deep 0 3]"
  set ::fence_corner_nets [lmap name $deep {$block findNet $name}]
  source $corner_script
  unset ::fence_corner_nets
  source $fix_script
  detailed_placement
  set aon_nets [always_on_nets]
  lassign [route_around $aon_nets $routes_file] guides deep
}
if {[llength $deep] > 0} {
  utl::error FLW 970 "[llength $deep] always-on nets still routed over the FEC fence, such as [lrange $deep 0 3]."
}

# Write the guides of the other nets as they were, with the new ones, and
# read them back in place of all guides
set kept [open $kept_guides]
set merged [open $merged_guides w]
set name ""
set replaced 0
set written [dict create]
while {[gets $kept line] >= 0} {
  if {$line eq "("} {
    puts $merged $line
  } elseif {$line eq ")"} {
    if {$replaced} {
      puts $merged [join [dict get $guides $name] \n]
    }
    puts $merged $line
    set replaced 0
  } elseif {[llength [split $line " "]] == 1} {
    set name $line
    set replaced [dict exists $guides $name]
    dict set written $name 1
    puts $merged $line
  } elseif {!$replaced} {
    puts $merged $line
  }
}
close $kept
dict for {name net_guides} $guides {
  if {![dict exists $written $name]} {
    puts $merged "$name\n(\n[join $net_guides \n]\n)"
  }
}
close $merged
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
read_guides $merged_guides
puts "Fence routes: [dict size $guides] of [dict size $aon_nets] always-on nets routed around the fence,\
 [llength $deep] still over it, [expr {[clock seconds] - $started}] s"
