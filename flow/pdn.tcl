# Power grid of the retimer

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Join the supply pins: the FEC domain's cells and SRAMs to VDD_FEC, the rest
# to VDD. The rule by name comes first, because the first rule that matches
# a pin wins and later buffers of the domain take the u_fec/ name too
add_global_connection -net VDD_FEC -inst_pattern {^u_fec\\/.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_FEC -inst_pattern {^u_fec\\/.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_FEC -inst_pattern {^u_fec\\/.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

# Domains: the always-on core and the FEC region
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name FEC -region fec -power VDD_FEC -ground VSS

# Metal1 rails along the rows of each domain
define_pdn_grid -name core_rails -voltage_domains CORE
add_pdn_stripe -grid core_rails -layer Metal1 -width 0.44 -followpins
define_pdn_grid -name fec_rails -voltage_domains FEC
add_pdn_stripe -grid fec_rails -layer Metal1 -width 0.44 -followpins

# Metal5 stripes over each SRAM, across its upright Metal4 supply bars, so
# that TopMetal1 can reach VDD!, VDDARRAY! and VSS!
define_pdn_grid -macro -name fec_srams -voltage_domains FEC -instances {u_fec.*u_macro$} \
  -grid_over_boundary
add_pdn_stripe -grid fec_srams -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid fec_srams -layers {Metal4 Metal5}
define_pdn_grid -macro -name srams -voltage_domains CORE -default -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}

pdngen

# Draw a special wire of a supply net
proc supply_shape {net_name layer x0 y0 x1 y1} {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  if {$wire eq ""} {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  set layer [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create $wire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set fec [lindex [[$block findRegion fec] getBoundaries] 0]
set fec_x0 [expr {[$fec xMin] / double($dbu)}]
set fec_y0 [expr {[$fec yMin] / double($dbu)}]
set fec_x1 [expr {[$fec xMax] / double($dbu)}]

# TopMetal2 bars along the north edge, one for each rail; VDD_FEC only over
# the region's width. The taps stand above them at the die's edge
set bar_width 10.0
set vss_bar [expr {$core_y1 - 8.0}]
set vdd_bar [expr {$vss_bar - $bar_width - 4.0}]
set fec_bar [expr {$vdd_bar - $bar_width - 4.0}]
supply_shape VSS TopMetal2 $core_x0 $vss_bar $core_x1 [expr {$vss_bar + $bar_width}]
supply_shape VDD TopMetal2 $core_x0 $vdd_bar $core_x1 [expr {$vdd_bar + $bar_width}]
supply_shape VDD_FEC TopMetal2 $fec_x0 $fec_bar $fec_x1 [expr {$fec_bar + $bar_width}]

# TopMetal1 straps, in sets of VSS, VDD and a third strap that is VDD_FEC over
# the region and VDD elsewhere. Every strap runs up to the die's edge; VDD
# straps cross the region without a cut, to feed the south channel
set strap_width 7.0
set strap_pitch 168.0
set tap_top $die_y1
set ::straps {}
for {set x [expr {$core_x0 + 20.0}]} {$x + $strap_width < $core_x1} {set x [expr {$x + $strap_pitch}]} {
  foreach offset {0 56 112} {
    set x0 [expr {$x + $offset}]
    set x1 [expr {$x0 + $strap_width}]
    if {$x1 > $core_x1} {
      continue
    }
    set net VDD
    set y0 [expr {$core_y0 - 2.0}]
    if {$offset == 0} {
      set net VSS
    } elseif {$offset == 112 && $x0 > $fec_x0 + 5 && $x1 < $fec_x1 - 5} {
      set net VDD_FEC
      set y0 $fec_y0
    }
    supply_shape $net TopMetal1 $x0 $y0 $x1 $tap_top
    lappend ::straps [list $net $x0 $x1]
  }
}

# Taps: TopMetal2 pins at the north edge over straps of their own rail,
# four for VDD_FEC over the region, four for VDD over the always-on zones
# and six for VSS spread along the edge
proc pick_strap {net target} {
  set best {}
  foreach strap $::straps {
    lassign $strap strap_net x0 x1
    if {$strap_net ne $net || [info exists ::taken($x0)]} {
      continue
    }
    set distance [expr {abs(($x0 + $x1) / 2 - $target)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x0 $x1]
    }
  }
  set ::taken([lindex $best 1]) 1
  return [lrange $best 1 2]
}

set tap_height 12.0
set fec_width [expr {$fec_x1 - $fec_x0}]
set core_width [expr {$core_x1 - $core_x0}]
set tap_targets [list \
  VDD_FEC [expr {$fec_x0 + $fec_width / 8}] VDD_FEC [expr {$fec_x0 + 3 * $fec_width / 8}] \
  VDD_FEC [expr {$fec_x0 + 5 * $fec_width / 8}] VDD_FEC [expr {$fec_x0 + 7 * $fec_width / 8}] \
  VDD [expr {($core_x0 + $fec_x0) / 2}] VDD [expr {$fec_x0 + $fec_width / 3}] \
  VDD [expr {$fec_x0 + 2 * $fec_width / 3}] VDD [expr {($fec_x1 + $core_x1) / 2}]]
for {set index 0} {$index < 6} {incr index} {
  lappend tap_targets VSS [expr {$core_x0 + ($index + 0.5) * $core_width / 6}]
}
set tap_width [expr {$strap_width + 4.0}]
foreach {net target} $tap_targets {
  lassign [pick_strap $net $target] x0 x1
  set center [expr {($x0 + $x1) / 2}]
  set tap_x0 [expr {$center - $tap_width / 2}]
  set tap_x1 [expr {$center + $tap_width / 2}]
  set tap_y0 [expr {$die_y1 - $tap_height}]
  supply_shape $net TopMetal2 $tap_x0 $tap_y0 $tap_x1 $die_y1
  set net_object [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_object $net]
    $bterm setSigType [$net_object getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] [dbu $tap_x0] [dbu $tap_y0] [dbu $tap_x1] [dbu $die_y1]
  $bpin setPlacementStatus FIRM
  puts "Tap $net at x $center"
}

# Join the layers where shapes of one net cross: rails and SRAM stripes to
# the straps, straps to the bars and taps. The flow's pdngen builds them
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name FEC -region fec -power VDD_FEC -ground VSS
define_pdn_grid -existing -name joins
add_pdn_connect -grid joins -layers {Metal1 TopMetal1}
add_pdn_connect -grid joins -layers {Metal5 TopMetal1}
add_pdn_connect -grid joins -layers {TopMetal1 TopMetal2}
