# Clock gates split by place

# Give each always-on clock gate one copy for every zone and every 400 um
# square that its registers stand in, and place each copy at the middle of
# its registers. A gate's registers spread over the north strip or around a
# fence corner made a deep tree behind the gate, up to 0.3 ns later than the
# rest of its clock, and the placer left the receive unit's gates in the east
# column, 1,600 um from their registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fec_group [$block findGroup fec]
set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set square [expr {400 * $dbu}]

# In the SRAM column a gate's registers stand in the channels between the
# transmit SRAMs, and one copy for registers in two channels let the tree
# builder drive a flop in one channel from a leaf in the next, 0.4 ns late
# by the way round the SRAM. Key the column's registers by channel instead
set column_x [[$block getCoreArea] xMax]
set sram_tops {}
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] >= [$east_box xMin]} {
    set column_x [expr {min($column_x, [$box xMin])}]
    lappend sram_tops [$box yMax]
  }
}

proc place_key {x y} {
  upvar fec fec square square column_x column_x sram_tops sram_tops
  if {$x >= $column_x} {
    set band 0
    foreach top $sram_tops {
      if {$y >= $top} {
        incr band
      }
    }
    return "column_$band"
  }
  if {$x < [$fec xMin]} {
    set zone west
  } elseif {$x > [$fec xMax]} {
    set zone east
  } else {
    set zone [expr {$y < [$fec yMin] ? "south" : "north"}]
  }
  return "${zone}_[expr {$x / $square}]_[expr {$y / $square}]"
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM" &&
      [$inst getGroup] ne $fec_group} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach sink [$gated_net getITerms] {
    if {[$sink isOutputSignal]} {
      continue
    }
    set box [[$sink getInst] getBBox]
    dict lappend groups [place_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $sink
  }

  # Keep the largest group on the gate itself
  set home ""
  dict for {key sinks} $groups {
    if {$home eq "" || [llength $sinks] > [llength [dict get $groups $home]]} {
      set home $key
    }
  }
  set placed [list $gate $gated_net]
  dict for {key sinks} $groups {
    if {$key eq $home} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$key"]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_$key"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    lappend placed $copy $copy_net
    incr copies
  }

  # Place the gate and its copies at the middle of their registers
  foreach {inst net} $placed {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set box [[$sink getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Clock gate %s: %d registers at (%.1f, %.1f)" [$inst getName] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
global_connect
detailed_placement
puts "Clock gates: [llength $gates] placed by their registers, with $copies copies"

# Repair slew and capacitance again, since the copies' enable and test
# nets now reach across their zones. Keep the scan enable tree as it was
# built, whose leaves drive more than the library's fanout of 8 by design,
# and the spare flops at their size
set scan_en_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_en_tree* [[$iterm getInst] getName]]} {
      lappend scan_en_nets [sta::db_net_to_sta $net]
    }
  }
}
set spare_flops [get_cells -hierarchical *spare_g*_flop_*]
set_dont_touch $scan_en_nets
set_dont_touch $spare_flops
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_touch $scan_en_nets
unset_dont_touch $spare_flops
detailed_placement
