# Floorplan and scan check of the retimer's layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc report_item {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# The wire segments of a routed net, each as {layer x0 y0 x1 y1}, and the
# same as their centre lines
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {![odb::dbShape_isVia $shape]} {
      lappend segments [list [[odb::dbShape_getTechLayer $shape] getName] \
                          [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                          [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $segments
}

proc centre_lines {net} {
  set lines {}
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    lappend lines [list $layer [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y1 - $half}]]
  }
  return $lines
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Limits from the specification and the plan. The final layout must fill
# its core to at least 46.5% as well, so that the outline is not padded
set utilization_max 0.470
set utilization_min 0.465
set aspect_ratio 1.6
set halo 20.0
set pin_channel 80.0
set chain_count 32
set chain_limit 400
set fanout_limit 8

# Take the stage of the layout from the caller
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : ""}]
if {$stage ni {placed final}} {
  puts "FAIL stage: LAYOUT_STAGE is '$stage', not placed or final"
  puts "0 passed, 1 failed"
  exit 1
}

puts "Checking the $stage layout [file tail $::env(LAYOUT_DEF)] against the floorplan and scan targets"

# Outline and utilization: standard cells and macros over the core
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
report_item [expr {abs($ratio - $aspect_ratio) <= 0.02}] outline \
  "die [um [$die dx]] x [um [$die dy]] um, [format %.3f $ratio]:1 against $aspect_ratio:1, long east-west"
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *tap* [$master getName]]} {
    lappend cells $inst
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
if {$stage eq "final"} {
  set utilization_ok [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
  set utilization_rule [format "%.1f%% to %.1f%%" [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
} else {
  set utilization_ok [expr {$utilization <= $utilization_max}]
  set utilization_rule [format "at most %.1f%%" [expr {100 * $utilization_max}]]
}
report_item $utilization_ok utilization \
  "[format %.2f [expr {100 * $utilization}]]% of the core of [um [$core dx]] x [um [$core dy]] um in cells and macros, $utilization_rule on the $stage layout"

# Routing layers: signals up to TopMetal1, and TopMetal2 for power only
set top_layer [dict get $settings MAX_ROUTING_LAYER]
report_item [expr {$top_layer eq "TopMetal1"}] routing_layers \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to $top_layer"
set signal_on_top 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach segment [wire_segments $net] {
    if {[lindex $segment 0] eq "TopMetal2"} {
      incr signal_on_top
    }
  }
}
report_item [expr {$signal_on_top == 0}] power_only_top "$signal_on_top signal shapes on TopMetal2"

# The FEC region and its lane bands
set region [$block findRegion fec]
if {$region eq "NULL"} {
  report_item 0 fec_region "no region named fec"
  puts "$passed passed, $failed failed"
  exit 1
}
set fec [lindex [$region getBoundaries] 0]
report_item [expr {[$region getRegionType] eq "EXCLUSIVE"}] fec_fence \
  "region fec ([um [$fec xMin]], [um [$fec yMin]]) to ([um [$fec xMax]], [um [$fec yMax]]), [$region getRegionType]"
set band [expr {[$fec dy] / 4.0}]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2.0}]

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
proc inside {box outer} {
  return [expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
                [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}]
}

# Macros: place, orientation and the side their pins face
report_item [expr {[llength $macros] == 10}] macro_count "[llength $macros] SRAMs"
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set where "[um [$box xMin]], [um [$box yMin]] $orient"
  if {[regexp {^u_fec/u_lane(\d)/u_delay} $name -> lane]} {
    set band_top [expr {[$fec yMin] + ($lane + 1) * $band}]
    set ok [expr {$orient eq "R0" && [inside $box $fec] &&
                  [$box yMax] <= $band_top && $band_top - [$box yMax] <= 4 * $dbu}]
    report_item $ok macro:$name "$where, against the top of lane band $lane, pins south into the band"
  } elseif {[regexp {^u_txbuf/u_ram(\d)} $name -> lane]} {
    set band_y0 [expr {[$fec yMin] + $lane * $band}]
    set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing_gap [expr {($orient eq "R0" && [$box yMin] > $core_mid) || ($orient eq "MX" && [$box yMax] < $core_mid)}]
    set ok [expr {$facing_gap && abs([$box xMax] - [$core xMax]) <= $dbu &&
                  $center >= $band_y0 && $center <= $band_y0 + $band}]
    report_item $ok macro:$name "$where, east edge, level with lane band $lane, pins facing the mid-height gap"
  } elseif {[regexp {^u_bc/u_(far|local)_ram} $name]} {
    set ok [expr {$orient eq "R0" && abs([$box yMax] - [$core yMax]) <= $dbu}]
    report_item $ok macro:$name "$where, on the north edge, pins facing south"
  } else {
    report_item 0 macro:$name "$where, not a planned SRAM"
  }
}

# Halos: no cell within 20 um of a macro. Channels: 80 um more in front of
# the pins, inside the core, clear of other macros and held by a soft blockage
set halo_dbu [expr {round($halo * $dbu)}]
set channel_dbu [expr {round($pin_channel * $dbu)}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
  report_item [expr {$intruders == 0}] halo:[plain_name $inst] "$intruders cells within $halo um"
  if {[$inst getOrient] eq "R0"} {
    set channel [list [$box xMin] [expr {$y0 - $channel_dbu}] [$box xMax] $y0]
  } else {
    set channel [list [$box xMin] $y1 [$box xMax] [expr {$y1 + $channel_dbu}]]
  }
  lassign $channel cx0 cy0 cx1 cy1
  set clear [expr {$cy0 >= [$core yMin] && $cy1 <= [$core yMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $cx0 $cy0 $cx1 $cy1]} {
      set clear 0
    }
  }
  set held 0
  foreach blockage $soft {
    if {[$blockage xMin] <= $cx0 && [$blockage xMax] >= $cx1 && [$blockage yMin] <= $cy0 && [$blockage yMax] >= $cy1} {
      set held 1
    }
  }
  report_item [expr {$clear && $held}] channel:[plain_name $inst] \
    "y [um $cy0] to [um $cy1] in front of the pins, clear [expr {$clear ? "yes" : "no"}], soft blockage [expr {$held ? "yes" : "no"}]"

  # Read registers: every data output drives only register D pins, each in
  # the channel within 50 um of its pin along the edge, which the last pins
  # at the core's edge need
  set read_registers 0
  set strays {}
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set load_inst [$load getInst]
      set load_box [$load_inst getBBox]
      set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$load_inst getMaster] getName]]} {
        lappend strays "[[$iterm getMTerm] getName] drives [plain_name $load_inst]/[[$load getMTerm] getName]"
      } elseif {![overlaps $load_box [expr {$cx0 - 50 * $dbu}] $cy0 [expr {$cx1 + 50 * $dbu}] $cy1] ||
                abs($load_x - $pin_x) > 50 * $dbu} {
        lappend strays "[[$iterm getMTerm] getName] drives [plain_name $load_inst] at [um $load_x], [um [$load_box yMin]]"
      } else {
        incr read_registers
      }
    }
  }
  report_item [expr {[llength $strays] == 0 && $read_registers > 0}] read:[plain_name $inst] \
    "$read_registers read registers in the channel at their pins[expr {[llength $strays] ? ", [llength $strays] not: [lrange $strays 0 3]" : ""}]"
}

# Pins by interface and edge
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return [list left [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list right [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list top [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list bottom [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  }
  return [list none 0]
}
set quarter [expr {[$die dy] / 4.0}]
set interfaces {
  {rx_* core_clk core_rst_n} left middle
  {tx_* tx_clk tx_rst_n} right middle
  {bc_rx_*} right top
  {bc_tx_*} left top
  {reg_* bc_clk bc_rst_n fec_pwr_* tck tms tdi tdo trst_n test_mode scan_*} top any
}
array set expected {}
foreach {patterns side part} $interfaces {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && ![info exists expected([$bterm getName])]} {
        set expected([$bterm getName]) [list $side $part]
      }
    }
  }
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![info exists expected($name)]} {
    lappend unplanned $name
    continue
  }
  lassign $expected($name) side part
  lassign [pin_side $bterm] actual position
  set ok [expr {$actual eq $side}]
  if {$part eq "middle" && abs($position - ([$die yMin] + [$die yMax]) / 2.0) > $quarter} {
    set ok 0
  }
  if {$part eq "top" && $position < [$fec yMax]} {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($actual)"
  }
}
report_item [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] pin_sides \
  "[array size expected] signal pins; misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 7] : "none"}]; unplanned: [expr {[llength $unplanned] ? $unplanned : "none"}]"

# Supply taps: TopMetal2 on the north edge, 4 VDD, 4 VDD_FEC over the region, 6 VSS
foreach {net count} {VDD 4 VDD_FEC 4 VSS 6} {
  set taps 0
  set good 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr taps
        set on_edge [expr {[$box yMax] >= [$die yMax] && [[$box getTechLayer] getName] eq "TopMetal2"}]
        if {$net eq "VDD_FEC" && ([$box xMin] < [$fec xMin] || [$box xMax] > [$fec xMax])} {
          set on_edge 0
        }
        incr good $on_edge
      }
    }
  }
  report_item [expr {$taps == $count && $good == $count}] taps:$net "$good of $taps taps on TopMetal2 at the north edge, $count planned"
}

# Fence: every u_fec cell inside the region and in its group, no other cell in it
set fec_group [$block findGroup fec]
set outside {}
set strangers {}
set fec_cells 0
foreach inst [concat $cells $macros] {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[string match u_fec/* $name]} {
    incr fec_cells
    if {[$inst getGroup] ne $fec_group || ![inside $box $fec]} {
      lappend outside $name
    }
  } elseif {[$inst getGroup] eq $fec_group || [overlaps $box [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]} {
    lappend strangers $name
  }
}
report_item [expr {[llength $outside] == 0}] fence_members \
  "$fec_cells u_fec cells; outside the fence: [expr {[llength $outside] ? [lrange $outside 0 5] : "none"}]"
report_item [expr {[llength $strangers] == 0}] fence_exclusive \
  "always-on cells in the fence: [expr {[llength $strangers] ? "[llength $strangers], such as [lrange $strangers 0 5]" : "none"}]"

# Supplies: the fence's cells on VDD_FEC, all others on VDD
set wrong_supply {}
foreach inst [concat $cells $macros] {
  set want [expr {[string match u_fec/* [plain_name $inst]] ? "VDD_FEC" : "VDD"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      set have [expr {$net eq "NULL" ? "none" : [$net getName]}]
      if {$have ne $want} {
        lappend wrong_supply "[plain_name $inst]/[[$iterm getMTerm] getName]=$have"
      }
    }
  }
}
report_item [expr {[llength $wrong_supply] == 0}] supplies \
  "power pins on the wrong rail: [expr {[llength $wrong_supply] ? "[llength $wrong_supply], such as [lrange $wrong_supply 0 3]" : "none"}]"

# Clamps: outside the fence, the output clamps along its east edge, and
# every FEC signal that leaves the domain read only by a clamp
set clamp_faults {}
set clamp_count 0
foreach inst $cells {
  set name [plain_name $inst]
  if {![string match u_clamp_* $name]} {
    continue
  }
  incr clamp_count
  set box [$inst getBBox]
  if {[overlaps $box [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]} {
    lappend clamp_faults "$name inside"
  } elseif {[string match u_clamp_scan_* $name]} {
    if {[$box yMin] > [$fec yMax] + 40 * $dbu} {
      lappend clamp_faults "$name far from the region"
    }
  } elseif {[$box xMin] < [$fec xMax] || [$box xMax] > [$fec xMax] + 40 * $dbu} {
    lappend clamp_faults "$name not at the east edge"
  }
}
set unclamped {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set from_fec 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match u_fec/* [plain_name [$iterm getInst]]]} {
      set from_fec 1
    }
  }
  if {!$from_fec} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend unclamped [$net getName]
  }
  foreach iterm [$net getITerms] {
    set reader [plain_name [$iterm getInst]]
    set diode [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
    if {[$iterm isInputSignal] && !$diode && ![string match u_fec/* $reader] && ![string match u_clamp_* $reader]} {
      lappend unclamped "[$net getName] -> $reader"
    }
  }
}
report_item [expr {[llength $clamp_faults] == 0 && $clamp_count > 0}] clamps \
  "$clamp_count clamps; misplaced: [expr {[llength $clamp_faults] ? [lrange $clamp_faults 0 5] : "none"}]"
report_item [expr {[llength $unclamped] == 0}] fec_outputs \
  "FEC signals read outside the domain without a clamp: [expr {[llength $unclamped] ? "[llength $unclamped], such as [lrange $unclamped 0 3]" : "none"}]"

# Clock trees: trace each clock from its port through buffers, inverters and
# clock gates. Below the FEC root gate every cell must stand in the fence; no
# cell of an always-on tree may, and on a routed layout no always-on clock
# wire may cross it, so that core_clk reaches the east zone by the south channel
proc tree_cell {inst} {
  return [expr {[$inst findITerm D] eq "NULL" && [regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]}]
}
set fec_tree_cells 0
set fec_tree_outside {}
set aon_tree_cells 0
set aon_tree_inside {}
set aon_clock_nets {}
foreach clock {core_clk tx_clk bc_clk tck} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net below_gate
    set nets [lrange $nets 1 end]
    if {!$below_gate} {
      lappend aon_clock_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![tree_cell [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain_name $inst]
      set fec_side [expr {$below_gate || [string match u_fec_root_gate/* $name]}]
      if {$below_gate} {
        incr fec_tree_cells
        if {![inside [$inst getBBox] $fec]} {
          lappend fec_tree_outside $name
        }
      } elseif {![string match u_fec_root_gate/* $name]} {
        incr aon_tree_cells
        if {[overlaps [$inst getBBox] [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]} {
          lappend aon_tree_inside $name
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $fec_side]
        }
      }
    }
  }
}
report_item [expr {$fec_tree_cells > 0 && [llength $fec_tree_outside] == 0}] fec_clock_tree \
  "$fec_tree_cells cells below the FEC root gate; outside the fence: [expr {[llength $fec_tree_outside] ? [lrange $fec_tree_outside 0 5] : "none"}]"
report_item [expr {[llength $aon_tree_inside] == 0}] aon_clock_trees \
  "$aon_tree_cells always-on clock cells; in the fence: [expr {[llength $aon_tree_inside] ? [lrange $aon_tree_inside 0 5] : "none"}]"
# A wire lies over the fence when its centre line enters it. The fence's
# edges lie on routing tracks, and wire on such a track runs along the edge
set routed 0
set crossing {}
foreach net $aon_clock_nets {
  foreach segment [centre_lines $net] {
    set routed 1
    lassign $segment layer x0 y0 x1 y1
    if {$x0 < [$fec xMax] && $x1 > [$fec xMin] && $y0 < [$fec yMax] && $y1 > [$fec yMin]} {
      lappend crossing [$net getName]
      break
    }
  }
}
if {$routed} {
  report_item [expr {[llength $crossing] == 0}] aon_clock_wires \
    "[llength $aon_clock_nets] always-on clock nets; wired over the fence: [expr {[llength $crossing] ? "[llength $crossing], such as [lrange $crossing 0 5]" : "none"}]"
}

# Always-on signal nets, which have no pin on an FEC cell, keep their wires
# off the fence too
set clock_net_set [dict create]
foreach net $aon_clock_nets {
  dict set clock_net_set $net 1
}
set aon_signal_nets 0
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $clock_net_set $net] || [llength [$net getITerms]] == 0} {
    continue
  }
  set fec_pin 0
  foreach iterm [$net getITerms] {
    if {[string match u_fec/* [plain_name [$iterm getInst]]]} {
      set fec_pin 1
      break
    }
  }
  if {$fec_pin} {
    continue
  }
  incr aon_signal_nets
  foreach segment [centre_lines $net] {
    set routed 1
    lassign $segment layer x0 y0 x1 y1
    if {$x0 < [$fec xMax] && $x1 > [$fec xMin] && $y0 < [$fec yMax] && $y1 > [$fec yMin]} {
      lappend crossing [plain_name $net]
      break
    }
  }
}
if {$routed} {
  report_item [expr {[llength $crossing] == 0}] aon_signal_wires \
    "$aon_signal_nets always-on signal nets; wired over the fence: [expr {[llength $crossing] ? "[llength $crossing], such as [lrange $crossing 0 5]" : "none"}]"
}

# Read the spare record of a metal fix, if SPARE_RECORD names one
set record_path [expr {[info exists ::env(SPARE_RECORD)] ? $::env(SPARE_RECORD) : ""}]
set record_pins [dict create]
set record_rewires {}
set record_loads [dict create]
set record_faults {}
set record_counts [dict create connect 0 diode 0 rewire 0 rerouted 0]
set spare_pattern {/spare_g([0-9]+)_([a-z0-9]+)_[0-9]+$}
if {$record_path ne "" && ![file readable $record_path]} {
  lappend record_faults "$record_path cannot be read"
} elseif {$record_path ne ""} {
  set inst_names [dict create]
  foreach inst [$block getInsts] {
    dict set inst_names [plain_name $inst] $inst
  }
  set fields_of {connect 4 diode 3 rewire 5}
  set record [open $record_path]
  set number 0
  while {[gets $record line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    set keyword [lindex $fields 0]
    if {$keyword eq ""} {
      continue
    }
    if {$keyword eq "rerouted"} {
      dict incr record_counts rerouted
      continue
    }
    if {![dict exists $fields_of $keyword] || [llength $fields] != [dict get $fields_of $keyword]} {
      lappend record_faults "line $number unreadable"
      continue
    }
    dict incr record_counts $keyword
    set name [lindex $fields 1]
    if {![dict exists $inst_names $name]} {
      lappend record_faults "line $number names no instance of the layout"
      continue
    }
    set inst [dict get $inst_names $name]
    set spare [regexp $spare_pattern $name]
    switch $keyword {
      connect {
        lassign $fields - - pin net
      }
      diode {
        set net [lindex $fields 2]
        set pin ""
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL"} {
            set pin [$mterm getName]
          }
        }
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
          lappend record_faults "line $number: $name is no diode"
          continue
        }
      }
      rewire {
        lassign $fields - - pin old net
      }
    }
    if {$keyword ne "rewire" && !$spare} {
      lappend record_faults "line $number: $name is no spare"
      continue
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend record_faults "line $number: $name has no pin $pin"
      continue
    }
    if {[dict exists $record_loads "$name $pin"]} {
      lappend record_faults "line $number: $name/$pin listed twice"
      continue
    }
    dict set record_loads "$name $pin" $net
    if {$spare} {
      dict set record_pins $name $pin $net
    } else {
      lappend record_rewires [list $name $pin $old $net]
    }
  }
  close $record
}
set used_faults [dict create]
dict for {name pins} $record_pins {
  dict set used_faults $name {}
}

# Scan: trace each chain from scan_in through the flops to scan_out
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]:$inverted"
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match *inv* [[$driver getMaster] getName]]} {
          set inverted [expr {1 - $inverted}]
        }
        foreach pin {A CLK} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return none
}
# The scan inputs and ports that a net reaches through buffers, inverters,
# clamps and output gates, and whether a clamp lies on the way
proc chain_targets {net} {
  set found {}
  set clamped 0
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[string match u_clamp_* [plain_name $inst]] || [string match u_scan_out_gate_* [plain_name $inst]] ||
                  [regexp {_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
          if {[string match u_clamp_* [plain_name $inst]]} {
            set clamped 1
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $found $clamped]
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain_faults {}
set longest 0
set chain_of [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set kinds {}
  set clamped 0
  set ended 0
  for {set step 0} {$step < 10000 && $net ne "NULL"} {incr step} {
    lassign [chain_targets $net] targets passed_clamp
    if {[llength $targets] != 1} {
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      set ended [expr {$object eq "scan_out\[$index\]"}]
      set clamped $passed_clamp
      break
    }
    incr length
    dict set chain_of [plain_name $object] $index
    lappend kinds "[expr {[string match u_fec/* [plain_name $object]] ? "fec" : "aon"}] [clock_of $object]"
    set net [[$object findITerm Q] getNet]
  }
  set kinds [lsort -unique $kinds]
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {!$ended} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  } elseif {$length == 0 || $length > $chain_limit} {
    lappend chain_faults "chain $index holds $length flops"
  } elseif {[llength $kinds] != 1} {
    lappend chain_faults "chain $index mixes $kinds"
  } elseif {[string match fec* [lindex $kinds 0]] && !$clamped} {
    lappend chain_faults "chain $index leaves the FEC domain without a clamp"
  }
}

# Spare flops out of their chains by the record. A flop whose scan input
# or enable the record connects must be in no chain, and one whose output
# it moves is out when no chain passes it
set unchained {}
set unscanned {}
dict for {name pins} $record_pins {
  if {![regexp $spare_pattern $name -> group kind] || $kind ne "flop"} {
    continue
  }
  if {[dict exists $pins SCE]} {
    lappend unscanned $name
  }
  if {[dict exists $pins SCD] || [dict exists $pins SCE]} {
    if {[dict exists $chain_of $name]} {
      lappend chain_faults "chain [dict get $chain_of $name] passes $name, which the record takes out"
    } else {
      lappend unchained $name
    }
  } elseif {[dict exists $pins Q] && ![dict exists $chain_of $name]} {
    lappend unchained $name
  }
}
report_item [expr {[llength $chain_faults] == 0}] scan_chains \
  "$chain_count chains, longest $longest of at most $chain_limit; faults: [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : "none"}]"
set to_chain [expr {$scan_flops - [llength $unchained]}]
report_item [expr {$chained == $to_chain && $scan_flops > 0}] scan_coverage \
  "$chained of $to_chain scan flops in chains[expr {[llength $unchained] ? "; out by the record: [join $unchained {, }]" : ""}]"

# Scan outputs: each port driven, through buffers, by its own AND gate
# with test_mode, outside the fence and near the port, so that it is 0 in
# functional mode. A port above a north SRAM gets its gate beside the SRAM's
# halo, up to 230 um along the edge and 40 um in from it
set gate_reach 300.0
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $inverted]
    }
    if {![regexp {_(buf|inv|dlygate4sd\d)_} [[$driver getMaster] getName] -> kind]} {
      return [list cell $driver $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none "" $inverted]
}
set gated 0
set gate_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port "scan_out\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend gate_faults "$port has no net"
    continue
  }
  lassign [source_of [$bterm getNet]] kind gate inverted
  if {$kind ne "cell" || $inverted || [plain_name $gate] ne "u_scan_out_gate_$index" ||
      ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    set what [expr {$kind eq "cell" ? [plain_name $gate] : ($kind eq "port" ? "port $gate" : "nothing")}]
    lappend gate_faults "$port driven by $what[expr {$inverted ? " inverted" : ""}]"
    continue
  }
  set enables 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [source_of [$iterm getNet]] eq {port test_mode 0}} {
      incr enables
    }
  }
  set box [$gate getBBox]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set distance [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]
  if {$enables != 1} {
    lappend gate_faults "[plain_name $gate] not enabled by test_mode"
  } elseif {[overlaps $box [$fec xMin] [$fec yMin] [$fec xMax] [$fec yMax]]} {
    lappend gate_faults "[plain_name $gate] in the fence"
  } elseif {$distance > $gate_reach * $dbu} {
    lappend gate_faults "[plain_name $gate] [um $distance] um from its port"
  } else {
    incr gated
  }
}
report_item [expr {$gated == $chain_count}] scan_outputs \
  "$gated of $chain_count scan outputs gated by test_mode within $gate_reach um; faults: [expr {[llength $gate_faults] ? "[llength $gate_faults], such as [lrange $gate_faults 0 3]" : "none"}]"

# Flops that must stay out of the chains
set wrongly_scanned {}
foreach inst $cells {
  set name [plain_name $inst]
  if {[string match */spare_* $name]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && ([string match u_tap/* $name] || [string match u_power_ctrl/* $name] ||
                                           [string match fec_clk_en* $name] ||
                                           [string match */stage1* $name] || [string match u_regs/status_core_caught* $name] ||
                                           [string match u_regs/tx_reset_caught* $name])} {
    lappend wrongly_scanned $name
  }
}
report_item [expr {[llength $wrongly_scanned] == 0}] scan_exclusions \
  "TAP, power controller, FEC clock enable, synchronizer first stages and the core and tx reset catches in chains: [expr {[llength $wrongly_scanned] ? [lrange $wrongly_scanned 0 5] : "none"}]"

# Scan enable: a tree of buffers and inverter pairs from the port to every
# scan flop, no net of it over the fanout limit
set reached 0
set inverted_sce 0
set widest 0
set nets {}
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  set nets [list [list [$scan_en getNet] 0]]
}
for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
  set next_nets {}
  foreach entry $nets {
    lassign $entry net parity
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
        if {[dict exists $record_pins [plain_name $inst] SCE]} {
          continue
        }
        if {$parity} {
          incr inverted_sce
        } else {
          incr reached
        }
      } elseif {[regexp {_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
        set next_parity [expr {$kind eq "inv" ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [list [$output getNet] $next_parity]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next_nets
}
set to_enable [expr {$scan_flops - [llength $unscanned]}]
report_item [expr {$reached == $to_enable && $inverted_sce == 0 && $widest <= $fanout_limit}] scan_enable \
  "scan_en reaches $reached of $to_enable scan flops ($inverted_sce inverted), widest net $widest loads, limit $fanout_limit[expr {[llength $unscanned] ? "; on the record's enable: [join $unscanned {, }]" : ""}]"

# Zones of the always-on units: the back channel, registers, TAP and power
# controller with every register of bc_clk and tck in the north strip above
# the region, and the transmit side with every register of tx_clk east of it.
# Tie cells and antenna diodes take the name of the pin they serve, such as a
# north SRAM's, and are left out
set zones [dict create \
  north [list [$fec xMin] [$fec yMax] [$fec xMax] [$core yMax] {bc_clk tck} \
           {u_bc/* u_regs/* u_tap/* u_power_ctrl/* u_bc_rst/* u_tck_rst/*}] \
  east [list [$fec xMax] [$core yMin] [$core xMax] [$core yMax] {tx_clk} \
          {u_txbuf/* u_tx/* u_tx_cfg/* u_tx_stat/* u_tx_rst/*}]]
dict for {zone rule} $zones {
  lassign $rule x0 y0 x1 y1 clocks patterns
  set members 0
  set strays {}
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [regexp {_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name $inst]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set member [expr {[lindex [split [clock_of $inst] :] 0] in $clocks}]
    }
    if {!$member} {
      continue
    }
    incr members
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      lappend strays $name
    }
  }
  report_item [expr {$members > 0 && [llength $strays] == 0}] zone:$zone \
    "$members cells of [join $patterns {, }] and registers of [join $clocks {, }] in x [um $x0] to [um $x1], y [um $y0] to [um $y1]; outside: [expr {[llength $strays] ? "[llength $strays], such as [lrange $strays 0 3]" : "none"}]"
}

# Spare cells: groups and mixes by zone as the plan's section Spare cells
# lays them out, each group on the rail of its zone and inside its fence,
# every gate input and flop data and reset pin on a tie cell of its own
# group, every gate output open, and every placed cell within the plan's
# distance of a group on its own rail
set spare_plan {
  fec    {8 0 0}
  north  {5 3 2}
  west   {2 1 0}
  south  {3 1 0}
  column {2 0 0}
  sram   {3 0 0}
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
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set spare_distance {VDD_FEC 550 VDD 550}
set sram_pin_distance 600
set north_box [lindex [[$block findRegion north] getBoundaries] 0]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
proc um_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc spare_zone {x y} {
  global fec east_box
  if {$x >= [$east_box xMin]} {
    return sram
  }
  if {$x >= [$fec xMax]} {
    return column
  }
  if {$x < [$fec xMin]} {
    return west
  }
  if {$y < [$fec yMin]} {
    return south
  }
  if {$y >= [$fec yMax]} {
    return north
  }
  return fec
}

# The SRAM column's gap, between the two transmit SRAMs whose pins face
# it, holds the transmit logic in its pin channels, so a group may stand there
set gap_y0 0
set gap_y1 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$east_box xMin]} {
    continue
  }
  if {[$inst getOrient] eq "MX" && [$box yMax] > $gap_y0} {
    set gap_y0 [$box yMax]
  }
  if {[$inst getOrient] eq "R0" && ($gap_y1 == 0 || [$box yMin] < $gap_y1)} {
    set gap_y1 [$box yMin]
  }
}

# Keep-outs of the spares: the SRAMs' halos and the free pin channels, the
# two in front of the outer transmit SRAMs, which hold no logic. A group is
# centred in no pin channel but the gap's, though legalization may push a
# cell into a channel where the unit's own logic stands
set spare_keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [um_dbu $halo]
  lappend spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] "the halo of [plain_name $inst]"]
}
set channel_sites {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || ([$box yMin] >= $gap_y0 && [$box yMax] <= $gap_y1 && [$box xMin] >= [$east_box xMin])} {
    continue
  }
  set what "the pin channel at ([um [$box xMin]], [um [$box yMin]])"
  lappend channel_sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $what]
  if {[$box xMin] >= [$east_box xMin]} {
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "the free $what"]
  }
}

# Place faults, listed again under a used spare
proc place_fault {list inst text} {
  upvar #0 $list faults
  lappend faults $text
  if {[dict exists $::used_faults [plain_name $inst]]} {
    dict lappend ::used_faults [plain_name $inst] $text
  }
}

# Release 2.0's rule for a spare pin: inputs on a tie cell of the group,
# outputs open, and a flop with data low, reset high, its clock from a port
# and its output only into a scan input or a scan output's gate
proc planned_pin_faults {kind group inst iterm} {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  set name "[plain_name $inst]/$pin"
  if {$kind eq "flop" && $pin in {SCD SCE}} {
    return {}
  }
  if {$kind eq "flop" && $pin eq "CLK"} {
    if {$net eq "NULL" || [clock_of $inst] eq "none"} {
      return [list "$name reaches no clock port"]
    }
    return {}
  }
  if {$kind eq "flop" && $pin eq "Q"} {
    set faults {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] ni {SCD A}} {
          lappend faults "$name drives [plain_name [$load getInst]]/[[$load getMTerm] getName]"
        }
      }
    }
    return $faults
  }
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return [list "$name drives [expr {[llength [$net getITerms]] - 1}] pins"]
    }
    return {}
  }
  set want_tie [expr {$kind eq "flop" && $pin eq "RESET_B" ? "tiehi" : "tielo"}]
  set tie {}
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set tie [$other getInst]
      }
    }
  }
  if {$tie eq {} || ![regexp "/spare_g${group}_${want_tie}_\[0-9\]+\$" [plain_name $tie]]} {
    return [list "$name not on a $want_tie of its group"]
  }
  return {}
}

# The record's rule for a pin that it lists: on its net, an input driven,
# an output the only driver, and every load named by the record but for a
# flop's scan loads
proc recorded_pin_faults {kind inst iterm want} {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  set name "[plain_name $inst]/$pin"
  if {$net eq "NULL" || [plain_name $net] ne $want} {
    return [list "$name on [expr {$net eq "NULL" ? "no net" : [plain_name $net]}], recorded $want"]
  }
  set drivers 0
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      incr drivers
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  set ports 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr ports
    }
  }
  if {![$iterm isOutputSignal] && $drivers == 0} {
    return [list "$name on $want, which nothing drives"]
  }
  if {![$iterm isOutputSignal]} {
    return {}
  }
  set faults {}
  if {$drivers > 1} {
    lappend faults "$name drives $want with [expr {$drivers - 1}] other drivers"
  }
  if {[llength $loads] + $ports == 0} {
    lappend faults "$name drives nothing on $want"
  }
  foreach load $loads {
    set load_pin [[$load getMTerm] getName]
    set load_name [plain_name [$load getInst]]
    if {[dict exists $::record_loads "$load_name $load_pin"] && [dict get $::record_loads "$load_name $load_pin"] eq $want} {
      continue
    }
    if {$kind eq "flop" && ($load_pin eq "SCD" || [string match u_scan_out_gate_* $load_name] ||
                            [string match *_dlygate4sd* [[[$load getInst] getMaster] getName]])} {
      continue
    }
    lappend faults "$want feeds $load_name/$load_pin, which the record does not name"
  }
  return $faults
}
# Collect the spares by group
array set spare_groups {}
foreach inst $cells {
  if {[regexp $spare_pattern [plain_name $inst] -> group kind]} {
    lappend spare_groups($group) [list $kind $inst]
  }
}

set group_faults {}
set kind_faults {}
set supply_faults {}
set fence_faults {}
set tie_faults {}
set zone_groups [dict create]
set group_sites {}
set spare_zones [dict create]
foreach group [lsort -integer [array names spare_groups]] {
  set members $spare_groups($group)
  set sum_x 0.0
  set sum_y 0.0
  set kinds [dict create]
  foreach member $members {
    lassign $member kind inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    dict incr kinds $kind
    if {![dict exists $spare_masters $kind] || [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
      lappend kind_faults "[plain_name $inst]=[[$inst getMaster] getName]"
    }
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set zone [spare_zone $centre_x $centre_y]
  set rail [expr {$zone eq "fec" ? "VDD_FEC" : "VDD"}]
  lappend group_sites [list $rail $centre_x $centre_y $group]
  foreach member $members {
    dict set spare_zones [plain_name [lindex $member 1]] [list $zone $rail]
  }

  # Mix: the general or FEC mix, or the control or STATUS mix, with the tie
  # cells that its inputs need at eight loads each
  set flop_count [expr {[dict exists $kinds flop] ? [dict get $kinds flop] : 0}]
  set mix [expr {$flop_count == 5 ? "status" : ($flop_count == 3 ? "control" : ($zone eq "fec" ? "fec" : "general"))}]
  dict lappend zone_groups $zone $mix
  set want [dict get $spare_mixes $mix]
  set low 0
  set high 0
  dict for {kind number} $want {
    set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        if {$kind eq "flop" && [$mterm getName] eq "RESET_B"} {
          incr high $number
        } elseif {$kind ne "flop" || [$mterm getName] eq "D"} {
          incr low $number
        }
      }
    }
  }
  dict set want tielo [expr {($low + 7) / 8}]
  dict set want tiehi [expr {($high + 7) / 8}]
  foreach kind [lsort -unique [concat [dict keys $want] [dict keys $kinds]]] {
    set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    set need [expr {[dict exists $want $kind] ? [dict get $want $kind] : 0}]
    if {$have != $need} {
      lappend group_faults "g$group $kind $have of $need"
    }
  }

  # Rail, fence and the pin channels and halos in front of the SRAMs
  foreach member $members {
    lassign $member kind inst
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {$have ne $rail} {
          place_fault supply_faults $inst "[plain_name $inst]/[[$iterm getMTerm] getName]=$have in zone $zone"
        }
      }
    }
    set in_fec [expr {[$inst getGroup] eq $fec_group && [inside $box $fec]}]
    if {($rail eq "VDD_FEC") != $in_fec} {
      place_fault fence_faults $inst "[plain_name $inst] [expr {$in_fec ? "in" : "outside"}] the FEC fence"
    }
    if {$zone eq "north" && ![inside $box $north_box]} {
      place_fault fence_faults $inst "[plain_name $inst] outside the north fence"
    }
  }
  foreach channel $channel_sites {
    lassign $channel x0 y0 x1 y1 what
    if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
      lappend fence_faults "g$group centred in $what"
    }
  }
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    foreach keepout $spare_keepouts {
      lassign $keepout x0 y0 x1 y1 what
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        place_fault fence_faults [lindex $member 1] "[plain_name [lindex $member 1]] in $what"
      }
    }
  }

  # Tie-offs: release 2.0's rule for every pin, but the pins that the
  # record lists for a used spare
  foreach member $members {
    lassign $member kind inst
    set spare [plain_name $inst]
    set used [dict exists $record_pins $spare]
    if {$kind in {tielo tiehi} && !$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$used && [dict exists $record_pins $spare $pin]} {
        dict lappend used_faults $spare {*}[recorded_pin_faults $kind $inst $iterm [dict get $record_pins $spare $pin]]
      } elseif {$used && $kind ni {tielo tiehi}} {
        dict lappend used_faults $spare {*}[planned_pin_faults $kind $group $inst $iterm]
      } elseif {!$used} {
        lappend tie_faults {*}[planned_pin_faults $kind $group $inst $iterm]
      }
    }
  }
}

# Clocks: a control group's flops on the clock of most registers of the
# unit it is named after, another group's on the clock of most of the 16
# registers nearest it
set registers {}
foreach inst $cells {
  set name [plain_name $inst]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && ![string match */spare_* $name]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $name $inst]
  }
}
proc majority_clock {insts} {
  set votes [dict create]
  foreach inst $insts {
    dict incr votes [lindex [split [clock_of $inst] :] 0]
  }
  set best {}
  dict for {clock count} $votes {
    if {$best eq {} || $count > [lindex $best 1]} {
      set best [list $clock $count]
    }
  }
  return [lindex $best 0]
}
set clock_faults {}
foreach site $group_sites {
  lassign $site rail centre_x centre_y group
  set flops [lmap member $spare_groups($group) {expr {[lindex $member 0] eq "flop" ? [lindex $member 1] : [continue]}}]
  if {[llength $flops] == 0} {
    continue
  }
  if {[llength $flops] >= 3} {
    regexp {^(.*)/spare_g} [plain_name [lindex $flops 0]] -> unit
    set near [lmap register $registers {expr {[string match $unit/* [lindex $register 2]] ? [lindex $register 3] : [continue]}}]
    set basis "unit $unit"
  } else {
    set ranked [lmap register $registers {list [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}] [lindex $register 3]}]
    set near [lmap entry [lrange [lsort -real -index 0 $ranked] 0 15] {lindex $entry 1}]
    set basis "the 16 registers nearest it"
  }
  set want [majority_clock $near]
  foreach flop $flops {
    if {[dict exists $record_pins [plain_name $flop] CLK]} {
      continue
    }
    set have [lindex [split [clock_of $flop] :] 0]
    if {$want eq "" || $have ne $want} {
      lappend clock_faults "[plain_name $flop] on $have, $basis on $want"
    }
  }
}
report_item [expr {[array size spare_groups] > 0 && [llength $clock_faults] == 0}] spares:clocks \
  "spare flops on another clock than their group's unit or neighbours: [expr {[llength $clock_faults] ? "[llength $clock_faults], such as [lrange $clock_faults 0 3]" : "none"}]"

# Count the groups by zone against the plan
dict for {zone setting} $spare_plan {
  lassign $setting count control status
  set mixes [expr {[dict exists $zone_groups $zone] ? [dict get $zone_groups $zone] : {}}]
  set have_control [llength [lsearch -all -regexp $mixes {^(control|status)$}]]
  set have_status [llength [lsearch -all $mixes status]]
  if {[llength $mixes] != $count || $have_control != $control || $have_status != $status} {
    lappend group_faults "$zone [llength $mixes] groups with $have_control control, $have_status of them STATUS, planned $count with $control and $status"
  }
}
foreach zone [dict keys $zone_groups] {
  if {![dict exists $spare_plan $zone]} {
    lappend group_faults "zone $zone holds groups that the plan has not"
  }
}
set spare_total 0
foreach group [array names spare_groups] {
  incr spare_total [llength $spare_groups($group)]
}
report_item [expr {[array size spare_groups] > 0 && [llength $group_faults] == 0 && [llength $kind_faults] == 0}] spares:count \
  "$spare_total spare cells in [array size spare_groups] groups ([join [lmap zone [dict keys $spare_plan] {expr {[dict exists $zone_groups $zone] ? "$zone [llength [dict get $zone_groups $zone]]" : "$zone 0"}}] {, }]); faults: [expr {[llength $group_faults] + [llength $kind_faults] ? [lrange [concat $group_faults $kind_faults] 0 5] : "none"}]"
report_item [expr {[array size spare_groups] > 0 && [llength $supply_faults] == 0}] spares:supply \
  "spares on a rail other than their zone's: [expr {[llength $supply_faults] ? "[llength $supply_faults], such as [lrange $supply_faults 0 3]" : "none"}]"
report_item [expr {[array size spare_groups] > 0 && [llength $fence_faults] == 0}] spares:fence \
  "spares outside their fence or in a pin channel: [expr {[llength $fence_faults] ? "[llength $fence_faults], such as [lrange $fence_faults 0 3]" : "none"}]"
report_item [expr {[array size spare_groups] > 0 && [llength $tie_faults] == 0}] spares:ties \
  "spare pins not tied or not open as planned: [expr {[llength $tie_faults] ? "[llength $tie_faults], such as [lrange $tie_faults 0 3]" : "none"}]"

# Spare places in a DEF's components, each as {master x y orient}
proc spare_places {path} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set places [dict create]
  set scale 1.0
  set inside 0
  set statement ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units]} {
        set scale [expr {double($::dbu) / $units}]
      }
      set inside [regexp {^\s*COMPONENTS\s} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    if {[string first spare_g $statement] >= 0 &&
        [regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)} $statement -> name master x y orient]} {
      set orient [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]
      dict set places [string map {\\ ""} $name] [list $master [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient]
    }
    set statement ""
  }
  close $file
  return $places
}

# Used spares and moved pins, against the record and release 2.0's places
if {$record_path ne ""} {
  set base_path [expr {[info exists ::env(SPARE_BASE_DEF)] ? $::env(SPARE_BASE_DEF) : ""}]
  set base_places [dict create]
  if {$base_path eq "" || ![file readable $base_path]} {
    lappend record_faults "no release 2.0 layout in SPARE_BASE_DEF to hold the spares' places to"
    set base_path ""
  } elseif {[dict size $record_pins] > 0} {
    set base_places [spare_places $base_path]
  }
  if {[dict size $record_pins] == 0} {
    lappend record_faults "no spare in use"
  }
  report_item [expr {[llength $record_faults] == 0}] spares:record \
    "[dict get $record_counts connect] connect, [dict get $record_counts diode] diode and [dict get $record_counts rewire] rewire lines in $record_path for [dict size $record_pins] spares (rerouted lines not checked: [dict get $record_counts rerouted]), places from [expr {$base_path eq "" ? "nowhere" : $base_path}]; faults: [expr {[llength $record_faults] ? [lrange $record_faults 0 3] : "none"}]"

  dict for {name pins} $record_pins {
    set faults [dict get $used_faults $name]
    set inst [dict get $inst_names $name]
    set where "in no spare group"
    if {[dict exists $spare_zones $name]} {
      set where "zone [lindex [dict get $spare_zones $name] 0] on [lindex [dict get $spare_zones $name] 1]"
    } else {
      lappend faults "$name $where"
    }
    lassign [$inst getLocation] x y
    set place "([um $x], [um $y]) [$inst getOrient]"
    if {$base_path eq ""} {
      append place ", not compared"
    } elseif {![dict exists $base_places $name]} {
      lappend faults "$name not in release 2.0's layout"
    } else {
      lassign [dict get $base_places $name] base_master base_x base_y base_orient
      if {$base_master ne [[$inst getMaster] getName] || $base_x != $x || $base_y != $y || $base_orient ne [$inst getOrient]} {
        lappend faults "$name [[$inst getMaster] getName] at $place, release 2.0 has $base_master at ([um $base_x], [um $base_y]) $base_orient"
      } else {
        append place " as in release 2.0"
      }
    }
    set listed [join [lmap {pin net} $pins {string cat $pin " " $net}] {, }]
    report_item [expr {[llength $faults] == 0}] spares:used:$name \
      "$listed; $where at $place; faults: [expr {[llength $faults] ? "[llength $faults], such as [lrange $faults 0 3]" : "none"}]"
  }

  set rewire_faults {}
  foreach rewire $record_rewires {
    lassign $rewire name pin old new
    set net [[[dict get $inst_names $name] findITerm $pin] getNet]
    set have [expr {$net eq "NULL" ? "no net" : [plain_name $net]}]
    if {$have eq $old} {
      lappend rewire_faults "$name/$pin still on $old"
    } elseif {$have ne $new} {
      lappend rewire_faults "$name/$pin on $have, recorded $new"
    } elseif {[lsearch -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1] < 0 &&
              [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
      lappend rewire_faults "$name/$pin on $new, which nothing drives"
    }
  }
  report_item [expr {[llength $rewire_faults] == 0}] spares:rewires \
    "[llength $record_rewires] pins of other cells on their recorded nets; faults: [expr {[llength $rewire_faults] ? "[llength $rewire_faults], such as [lrange $rewire_faults 0 3]" : "none"}]"
}

# Distance: from every placed logic cell to the nearest group of its rail
set far [dict create]
set worst [dict create VDD_FEC {0 none} VDD {0 none}]
foreach inst $cells {
  set name [plain_name $inst]
  if {[string match */spare_* $name] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  set rail [expr {[string match u_fec/* $name] ? "VDD_FEC" : "VDD"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  foreach site $group_sites {
    lassign $site site_rail site_x site_y
    if {$site_rail eq $rail} {
      set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq {}} {
    dict lappend far $rail $name
    continue
  }
  if {$nearest > [lindex [dict get $worst $rail] 0]} {
    dict set worst $rail [list $nearest $name]
  }
  set limit [dict get $spare_distance $rail]
  if {[regexp {^u_txbuf/u_ram[0-9]+/u_macro_[0-9]+$} $name] && [regexp {_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    set limit $sram_pin_distance
  }

  if {$nearest > $limit * $dbu} {
    dict lappend far $rail $name
  }
}
foreach rail {VDD_FEC VDD} {
  lassign [dict get $worst $rail] distance name
  set beyond [expr {[dict exists $far $rail] ? [dict get $far $rail] : {}}]
  report_item [expr {[llength $group_sites] > 0 && [llength $beyond] == 0}] spares:distance:$rail \
    "farthest cell [um $distance] um from a group on its rail ($name), limit [dict get $spare_distance $rail] um, $sram_pin_distance um for the tie cells at the transmit SRAMs' pins; beyond: [expr {[llength $beyond] ? "[llength $beyond], such as [lrange $beyond 0 3]" : "none"}]"
}

# STATUS logic: at least five bc_clk spare flops within the plan's distance
# of each of its cells, as many as release 1.1's fix used
set status_patterns {u_regs/status_* u_regs/u_status_reset_sync/* u_regs/u_status_toggle_sync/*
                     u_regs/u_status_ack_sync/* u_regs/reg_rdata\[[0-8]\]*}
set status_flops {}
foreach group [array names spare_groups] {
  foreach member $spare_groups($group) {
    lassign $member kind inst
    if {$kind eq "flop" && [clock_of $inst] eq "bc_clk:0"} {
      set box [$inst getBBox]
      lappend status_flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}
set status_cells 0
set status_worst {0 none}
set status_far {}
foreach inst $cells {
  set name [plain_name $inst]
  set status 0
  foreach pattern $status_patterns {
    if {[string match $pattern $name]} {
      set status 1
    }
  }
  if {!$status} {
    continue
  }
  incr status_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [lsort -real [lmap flop $status_flops {expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}}]]
  set fifth [expr {[llength $distances] >= 5 ? [lindex $distances 4] : 1e12}]
  if {$fifth > [lindex $status_worst 0]} {
    set status_worst [list $fifth $name]
  }
  if {$fifth > [dict get $spare_distance VDD] * $dbu} {
    lappend status_far $name
  }
}
lassign $status_worst distance name
report_item [expr {$status_cells > 0 && [llength $status_flops] >= 5 && [llength $status_far] == 0}] spares:status \
  "$status_cells STATUS cells, [llength $status_flops] bc_clk spare flops; farthest fifth flop [um $distance] um ($name), limit [dict get $spare_distance VDD] um; beyond: [expr {[llength $status_far] ? "[llength $status_far], such as [lrange $status_far 0 3]" : "none"}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
