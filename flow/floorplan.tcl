# Floorplan of the retimer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Zones around the FEC region, in microns. The FEC domain holds about 70% of
# the standard-cell area, so the always-on zones are kept to what their
# logic, channels and SRAM slots need
set west_zone 120
set south_channel 80
set north_strip 245
set east_column 150
set sram_column 460

# Put the region's edges on the site grid and its top and bottom on VSS rails,
# which lie between every second row, so that no VDD rail meets a VDD_FEC one
set site_count [expr {round($west_zone / $site_width)}]
set fec_x0 [expr {$core_x0 + $site_count * $site_width}]
set site_count [expr {round(($core_x1 - $sram_column - $east_column - $core_x0) / $site_width)}]
set fec_x1 [expr {$core_x0 + $site_count * $site_width}]
set pair_count [expr {round($south_channel / (2 * $row_height))}]
set fec_y0 [expr {$core_y0 + $pair_count * 2 * $row_height}]
set pair_count [expr {round(($core_y1 - $north_strip - $core_y0) / (2 * $row_height))}]
set fec_y1 [expr {$core_y0 + $pair_count * 2 * $row_height}]
set band_height [expr {($fec_y1 - $fec_y0) / 4}]
puts [format "FEC region: x %.2f to %.2f, y %.2f to %.2f, lane bands of %.2f um" $fec_x0 $fec_x1 $fec_y0 $fec_y1 $band_height]

# Make the FEC region an exclusive fence holding every cell of u_fec
set region [odb::dbRegion_create $block fec]
odb::dbBox_create $region [dbu $fec_x0] [dbu $fec_y0] [dbu $fec_x1] [dbu $fec_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region fec]
foreach cell [get_cells u_fec/*] {
  $group addInst [sta::sta_to_db_inst $cell]
}
puts "FEC fence: [llength [$group getInsts]] cells"

# Record the supply of each cell that synthesis named, so that cells which
# layout adds can be told apart; those added so far are sorted by their nets
foreach inst [$block getInsts] {
  if {[regexp {^(u_|_[0-9]+_)} [$inst getName]]} {
    set supply [expr {[$inst getGroup] eq $group ? "VDD_FEC" : "VDD"}]
    odb::dbStringProperty_create $inst supply $supply
  }
}
source [file join [file dirname [info script]] domain_fix.tcl]

# Split the rows at the region's sides, with a gap that keeps the
# VDD and VDD_FEC rails apart
set fence_gap 4.8
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  if {$row_y0 < $fec_y0 || $row_y0 >= $fec_y1} {
    continue
  }
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  odb::dbRow_destroy $row
  foreach {piece x0 x1} [list w $row_x0 [expr {$fec_x0 - $fence_gap}] \
                             f $fec_x0 $fec_x1 \
                             e [expr {$fec_x1 + $fence_gap}] $row_x1] {
    set sites [expr {round(($x1 - $x0) / $site_width)}]
    odb::dbRow_create $block ${name}_$piece $site [dbu $x0] [dbu $row_y0] $orient HORIZONTAL $sites [dbu $site_width]
  }
}

# Keep cells out of a square at each corner of the region, where the router
# closes all layers to always-on wires, which would otherwise cut across it
set corner_square 20.0
foreach {x0 y0} [list $fec_x0 $fec_y0 [expr {$fec_x1 - $corner_square}] $fec_y0 \
                   $fec_x0 [expr {$fec_y1 - $corner_square}] \
                   [expr {$fec_x1 - $corner_square}] [expr {$fec_y1 - $corner_square}]] {
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $corner_square}]] [dbu [expr {$y0 + $corner_square}]]
}

# Place an SRAM with its halo, which takes the rows away, and a soft
# blockage over the channel in front of its pins
set ::halo 20
set ::pin_channel 80
proc place_sram {inst x y orient} {
  set halo $::halo
  set pin_channel $::pin_channel
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {round($x / 0.48) * 0.48}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  if {$orient eq "R0"} {
    set channel_y0 [expr {$y - $halo - $pin_channel}]
    set channel_y1 [expr {$y - $halo}]
  } else {
    set channel_y0 [expr {$y + $height + $halo}]
    set channel_y1 [expr {$y + $height + $halo + $pin_channel}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x] [dbu $channel_y0] \
                  [dbu [expr {$x + $width}]] [dbu $channel_y1]]
  $blockage setSoft
  puts "[$inst getName]: $orient at ([format %.2f $x], [format %.2f $y]), pins facing [expr {$orient eq "R0" ? "south" : "north"}]"
}

# Find each SRAM by its instance path
proc find_sram {pattern} {
  set found {}
  foreach cell [get_cells $pattern -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist"] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  if {[llength $found] == 0} {
    utl::error FLW 900 "No SRAM matches $pattern."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Delay SRAMs: lane k's along the top of band k, pins facing the band's
# rows, against the region's east edge so that the solver column stays open
set sram_height 136.97
set sram_width 419.95
set lane 0
foreach inst [find_sram u_fec/u_lane*/u_delay*] {
  set band_top [expr {$fec_y0 + ($lane + 1) * $band_height}]
  set y [expr {floor(($band_top - $sram_height - $core_y0) / $row_height) * $row_height + $core_y0}]
  set x [expr {$fec_x1 - $::halo - $sram_width}]
  place_sram $inst $x $y R0
  incr lane
}

# Transmit SRAMs: against the east edge, two below and two above a gap at
# mid-height, pins facing the gap; SRAM k lies level with lane band k
set gap_height 200
set mid_y [expr {($core_y0 + $core_y1) / 2}]
set x [expr {$core_x1 - $sram_width}]
set slot [expr {$sram_height + $::halo + $::pin_channel}]
set tx_rams [find_sram u_txbuf/u_ram*]

# Put the two next to the gap on rows away from it, and the outer two a
# whole slot beyond them, so that rounding to the rows never shortens a
# channel
set y1 [expr {floor(($mid_y - $gap_height / 2 - $sram_height - $core_y0) / $row_height) * $row_height + $core_y0}]
set y0 [expr {floor(($y1 - $slot - $core_y0) / $row_height) * $row_height + $core_y0}]
set y2 [expr {ceil(($mid_y + $gap_height / 2 - $core_y0) / $row_height) * $row_height + $core_y0}]
set y3 [expr {ceil(($y2 + $slot - $core_y0) / $row_height) * $row_height + $core_y0}]
foreach inst $tx_rams y [list $y0 $y1 $y2 $y3] orient {MX MX R0 R0} {
  place_sram $inst $x $y $orient
}

# Back-channel queues: at the north edge, pins facing south into the strip,
# the local queue towards the west and the far-end queue towards the east
set y [expr {$core_y1 - $sram_height}]
place_sram [find_sram u_bc/u_local_ram*] [expr {$fec_x0 + 100}] $y R0
place_sram [find_sram u_bc/u_far_ram*] [expr {$fec_x1 - 100 - $sram_width}] $y R0

cut_rows -halo_width_x $::halo -halo_width_y $::halo

# Keep the output clamps in a column just outside the region's east edge,
# clear of its corners, where a clamp's wire to the north strip or the
# south channel would cut across the region
set clamp_x0 [expr {$fec_x1 + $fence_gap}]
set clamp_x1 [expr {$clamp_x0 + 30}]
set clamp_region [odb::dbRegion_create $block clamps]
odb::dbBox_create $clamp_region [dbu $clamp_x0] [dbu [expr {$fec_y0 + 20}]] [dbu $clamp_x1] [dbu [expr {$fec_y1 - 20}]]
$clamp_region setRegionType INCLUSIVE
set clamp_group [odb::dbGroup_create $clamp_region clamps]
foreach cell [get_cells u_clamp_*] {
  $clamp_group addInst [sta::sta_to_db_inst $cell]
}
puts "Clamps: [llength [$clamp_group getInsts]] cells east of the region"

# Fence the units of the slow clocks in the north strip: the back channel,
# registers, TAP, power controller and every register of bc_clk and tck, and
# with them the registers that take the receive unit's and the decoder's
# counter events on their way from the west zone and the clamps to the core
# counters at the strip's east end, whose paths are too long for one 6.4 ns
# cycle with the adders behind them. Fence
# the tx_clk logic in the east SRAM column. The fences leave a band along the
# die's edge to the pins' buffers, and the placer keeps every other cell out
# of them
proc unit_fence {name x0 y0 x1 y1 patterns clocks} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set registers [dict create]
  foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set registers [sta::sta_to_db_inst $cell] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[dict exists $registers $inst]} {
      $group addInst $inst
      continue
    }
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        break
      }
    }
  }
  return $group
}
set pin_band 25
set fences [list \
  [unit_fence north $fec_x0 $fec_y1 $fec_x1 [expr {$core_y1 - $pin_band}] \
     {u_bc/* u_regs/* u_tap/* u_power_ctrl/* u_bc_rst/* u_tck_rst/* u_core_stat/* rx_events* fec_events*} {bc_clk tck}] \
  [unit_fence east [expr {$core_x1 - $sram_column}] $core_y0 [expr {$core_x1 - $pin_band}] $core_y1 \
     {u_tx/* u_tx_cfg/* u_tx_stat/* u_tx_rst/*} {tx_clk}]]

# Keep the core reset synchronizer in the west zone beside the clock and
# reset pins, where its clock arrives first and the receive unit's resets are
# near. Left to the placer, it went to the fence's north-east corner, and its
# reset reached the receive unit around the fence 2.2 ns late
set reset_half 40
lappend fences [unit_fence core_reset [expr {$core_x0 + $pin_band}] [expr {$mid_y - $reset_half}] \
                  [expr {$fec_x0 - $fence_gap - $site_width}] [expr {$mid_y + $reset_half}] {u_core_rst/*} {}]

# Keep the logic that the synchronizer drives, the test-mode reset mux, in
# the same fence. The vote on unnamed logic left the mux in the north fence,
# so the reset went up to the north strip before it spread, and its repair
# buffers wound around the FEC region to the receive unit
set reset_group [$block findGroup core_reset]
set reset_logic 0
foreach inst [$reset_group getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[$other getGroup] eq "NULL" && [$other findITerm CLK] eq "NULL" && ![[$other getMaster] isBlock]} {
        $reset_group addInst $other
        incr reset_logic
      }
    }
  }
}
puts "Fence core_reset: $reset_logic cells behind the synchronizer joined it"

# Take the logic that synthesis left unnamed into the fence of the cells it
# shares nets with, by majority and in rounds, so that the placer does not
# push it out of the zone. Named cells of other units vote against, and nets
# of more than 16 pins, such as resets, do not count
set fec_group [$block findGroup fec]
set label [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] eq $fec_group} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    dict set label $inst [[$inst getGroup] getName]
  } elseif {[string match u_* [$inst getName]]} {
    dict set label $inst none
  } else {
    lappend unnamed $inst
  }
}
for {set round 1} {$round <= 30} {incr round} {
  set changes {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $label $neighbour]} {
          dict incr votes [dict get $label $neighbour]
        }
      }
    }
    set best none
    set best_count 0
    set tied 0
    dict for {name count} $votes {
      if {$count > $best_count} {
        set best $name
        set best_count $count
        set tied 0
      } elseif {$count == $best_count} {
        set tied 1
      }
    }
    if {$best_count > 0 && !$tied && (![dict exists $label $inst] || [dict get $label $inst] ne $best)} {
      lappend changes $inst $best
    }
  }
  foreach {inst name} $changes {
    dict set label $inst $name
  }
  if {[llength $changes] == 0} {
    break
  }
}
foreach group $fences {
  set taken 0
  foreach inst $unnamed {
    if {[dict exists $label $inst] && [dict get $label $inst] eq [$group getName]} {
      $group addInst $inst
      incr taken
    }
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  puts [format "Fence %s: x %.2f to %.2f, y %.2f to %.2f, %d cells, %d of them unnamed" [$group getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [llength [$group getInsts]] $taken]
}

# Fix the FEC root clock gate on the always-on side of the region's west edge
set gate [sta::sta_to_db_inst [get_cells u_fec_root_gate/*]]
set gate_width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
set x [expr {round(($fec_x0 - $fence_gap - $gate_width - 10 * $site_width - $core_x0) / $site_width) * $site_width + $core_x0}]
set y [expr {round((($fec_y0 + $fec_y1) / 2 - $core_y0) / (2 * $row_height)) * 2 * $row_height + $core_y0}]
$gate setOrient R0
$gate setLocation [dbu $x] [dbu $y]
$gate setPlacementStatus FIRM

# Fix the FEC clock enable's flop beside the gate, on the row below it, so
# that the enable's path from the flop to the gate stays a few microns long
set enable_flops {}
foreach inst [$block getInsts] {
  if {[string match fec_clk_en* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend enable_flops $inst
  }
}
if {[llength $enable_flops] != 1} {
  utl::error FLW 935 "Found [llength $enable_flops] FEC clock enable flops, where the root gate needs one."
}
set enable_flop [lindex $enable_flops 0]
set enable_x [expr {$x + $gate_width - [[$enable_flop getMaster] getWidth] / double($dbu)}]
set enable_y [dbu [expr {$y - $row_height}]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $enable_y} {
    $enable_flop setOrient [$row getOrient]
  }
}
$enable_flop setLocation [dbu $enable_x] $enable_y
$enable_flop setPlacementStatus FIRM
if {[$enable_flop getGroup] ne "NULL"} {
  [$enable_flop getGroup] removeInst $enable_flop
}

# Place every signal pin from the pin table, which spreads release 1.0's
# pins over this outline's edges in their order. Release 1.0 placed them by
# interface and edge: forward receive west and forward transmit east at
# mid-height, the back channel at the top of its PHY's side, the register
# port, test, supply switch and scan pins north, each chain's pair side by side
set pin_table [file join [file dirname [info script]] pins.txt]
set tech [[ord::get_db] getTech]
set placed 0
set table [open $pin_table]
while {[gets $table line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
  if {[llength $fields] != 7 || [lindex $fields 2] ne "RECT" || [lindex $fields 0] in {VDD VDD_FEC VSS}} {
    continue
  }
  lassign $fields name layer_name rect x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    utl::error FLW 901 "Pin $name on $layer_name of [file tail $pin_table] is not in the design."
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  incr placed
}
close $table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 902 "Pin [$bterm getName] has no place in [file tail $pin_table]."
  }
}
puts "Pins: $placed placed from [file tail $pin_table]"

# Fix the pins so that later steps keep them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
