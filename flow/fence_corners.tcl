# Corner buffers of the always-on nets

# The tree builder groups registers by distance, so a leaf net can join the
# west zone to the north strip straight across a corner of the fence, and its
# wire would run over the FEC region. Give every such net a buffer at each
# corner that the way around the fence passes, so that each net stays on one
# side of the fence. A signal net is buffered only where its way passes two
# corners, because the router takes it around the fence and the timing
# repairs must see that longer wire; around one corner it is no longer.
# Given a list of nets in ::fence_corner_nets, only those nets are buffered,
# at every corner on their way
set block [ord::get_db_block]
set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set ::fec_x0 [$fec xMin]
set ::fec_y0 [$fec yMin]
set ::fec_x1 [$fec xMax]
set ::fec_y1 [$fec yMax]
set ::fence_width [expr {$::fec_x1 - $::fec_x0}]
set ::fence_height [expr {$::fec_y1 - $::fec_y0}]
set ::fence_perimeter [expr {2 * ($::fence_width + $::fence_height)}]
set ::dbu [$block getDbUnitsPerMicron]
set clock_corner_cell sg13g2_buf_8
set signal_corner_cell sg13g2_buf_4

# Corners by their place along the fence's edge, counted anticlockwise from
# the south-west corner, and the point outside each where a buffer goes. The
# point is the buffer's lower left corner, and it stands about 10 um clear
# of both edges, so that legalizing it keeps it off them
set offset [expr {20 * $::dbu}]
set ::fence_corners [list \
  [list 0 [expr {$::fec_x0 - $offset}] [expr {$::fec_y0 - $offset}]] \
  [list $::fence_width [expr {$::fec_x1 + $offset / 2}] [expr {$::fec_y0 - $offset}]] \
  [list [expr {$::fence_width + $::fence_height}] [expr {$::fec_x1 + $offset / 2}] [expr {$::fec_y1 + $offset / 2}]] \
  [list [expr {2 * $::fence_width + $::fence_height}] [expr {$::fec_x0 - $offset}] [expr {$::fec_y1 + $offset / 2}]]]

# Place a point outside the fence on its edge, as a distance along it
proc edge_place {x y} {
  global fec_x0 fec_y0 fec_x1 fec_y1 fence_width fence_height
  set x [expr {min(max($x, $fec_x0), $fec_x1)}]
  set y [expr {min(max($y, $fec_y0), $fec_y1)}]
  if {$y == $fec_y0} {
    return [expr {$x - $fec_x0}]
  } elseif {$x == $fec_x1} {
    return [expr {$fence_width + $y - $fec_y0}]
  } elseif {$y == $fec_y1} {
    return [expr {$fence_width + $fence_height + $fec_x1 - $x}]
  }
  return [expr {2 * $fence_width + $fence_height + $fec_y1 - $y}]
}

# The corners passed on the shorter way around the fence from one point to
# another, nearest first
proc corners_between {from to} {
  global fence_perimeter fence_corners dbu
  set forward [expr {fmod($to - $from + 2 * $fence_perimeter, $fence_perimeter)}]
  set backward [expr {$fence_perimeter - $forward}]
  set passed {}
  foreach corner $fence_corners {
    set place [lindex $corner 0]
    if {$forward <= $backward} {
      set along [expr {fmod($place - $from + 2 * $fence_perimeter, $fence_perimeter)}]
      set way $forward
    } else {
      set along [expr {fmod($from - $place + 2 * $fence_perimeter, $fence_perimeter)}]
      set way $backward
    }
    if {$along > $dbu && $along < $way - $dbu} {
      lappend passed [list $along $corner]
    }
  }
  return [lmap entry [lsort -real -index 0 $passed] {lindex $entry 1}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc timer_load {iterm} {
  set cell [sta::db_inst_to_sta [$iterm getInst]]
  return [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}

proc port_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The always-on clock nets: from each clock port through buffers, inverters
# and clock gates, up to the FEC root gate
proc always_on_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
      continue
    }
    set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm D] ne "NULL" ||
            ![regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] ||
            [string match {u_fec_root_gate*} [$inst getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The always-on signal nets: every net with a driver and no pin on an FEC
# cell
proc always_on_signal_nets {clock_nets} {
  set block [ord::get_db_block]
  set fec_group [$block findGroup fec]
  set clocks [dict create]
  foreach net $clock_nets {
    dict set clocks $net 1
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $clocks $net]} {
      continue
    }
    set fec_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getGroup] eq $fec_group} {
        set fec_pin 1
        break
      }
    }
    if {!$fec_pin && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

set added {}
set listed [info exists ::fence_corner_nets]
set new_nets {}
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  if {$listed} {
    set clock_nets {}
    set nets [expr {$round == 1 ? $::fence_corner_nets : $new_nets}]
  } else {
    set clock_nets [always_on_clock_nets]
    set nets [concat $clock_nets [always_on_signal_nets $clock_nets]]
  }
  set new_nets {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set port "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$driver ne "NULL"} {
      lassign [pin_place $driver] x y
    } elseif {$port ne "NULL"} {
      lassign [port_place $port] x y
    } else {
      continue
    }
    set from [edge_place $x $y]

    # Sort the loads, output ports too, by the first corner on their way
    set clock [expr {$net in $clock_nets}]
    set least [expr {$clock || $listed ? 1 : 2}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set passed [corners_between $from [edge_place {*}[pin_place $iterm]]]
      if {[llength $passed] >= $least} {
        dict lappend groups [lindex $passed 0] [timer_load $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set passed [corners_between $from [edge_place {*}[port_place $bterm]]]
      if {[llength $passed] >= $least} {
        dict lappend groups [lindex $passed 0] [get_ports [$bterm getName]]
      }
    }

    # Drive each group from a buffer at its corner
    set cell [expr {$clock ? $clock_corner_cell : $signal_corner_cell}]
    dict for {corner loads} $groups {
      lassign $corner place corner_x corner_y
      set location [list [expr {$corner_x / double($::dbu)}] [expr {$corner_y / double($::dbu)}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                    -buffer_name fence_corner -net_name fence_corner]
      lappend added $buffer
      lappend new_nets [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
      incr inserted
    }
  }
  puts "Fence corners, round $round: $inserted buffers"
  if {$inserted == 0} {
    break
  }
}

# Keep the corner buffers where they are needed
foreach buffer $added {
  set_dont_touch $buffer
}
puts "Fence corners: [llength $added] buffers at the corners of the fence"
