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
add_pdn_stripe -grid fec_srams -layer Metal5 -width 5.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid fec_srams -layers {Metal4 Metal5}
define_pdn_grid -macro -name srams -voltage_domains CORE -default -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 5.0 -pitch 20.0 -offset 4.0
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

set fec_y1 [expr {[$fec yMax] / double($dbu)}]

# Headers: one TopMetal2 header 20 um tall for each rail across the north
# strip, VDD_FEC only over the region's width, centred 30, 55 and 80 um
# below the taps' centre line
set tap_width 60.0
set tap_height 20.0
set tap_center [expr {$die_y1 - $tap_height / 2}]
set header_height 20.0
set header_y0 [dict create \
  VSS [expr {$tap_center - 30 - $header_height / 2}] \
  VDD_FEC [expr {$tap_center - 55 - $header_height / 2}] \
  VDD [expr {$tap_center - 80 - $header_height / 2}]]
set header_x [dict create VSS [list $core_x0 $core_x1] VDD_FEC [list $fec_x0 $fec_x1] VDD [list $core_x0 $core_x1]]
foreach net {VSS VDD_FEC VDD} {
  set y0 [dict get $header_y0 $net]
  lassign [dict get $header_x $net] x0 x1
  supply_shape $net TopMetal2 $x0 $y0 $x1 [expr {$y0 + $header_height}]
}

# Taps from the pin table, with the TopMetal1 jumper that joins each to its
# header. The straps are laid out around the jumpers, because the taps stay
# where the table puts them
set jumper_width 28.0
set clearance 3.0
set pin_table [file join [file dirname [info script]] pins.txt]
set tap_rows {}
set table [open $pin_table]
while {[gets $table line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
  if {[llength $fields] != 7 || [lindex $fields 0] ni {VDD VDD_FEC VSS}} {
    continue
  }
  lappend tap_rows $fields
}
close $table
set ::jumpers {}
foreach fields $tap_rows {
  lassign $fields net layer_name rect x0 y0 x1 y1
  set jumper_x0 [expr {$x0 + ($tap_width - $jumper_width) / 2}]
  lappend ::jumpers [list $net $jumper_x0 [expr {$jumper_x0 + $jumper_width}]]
}

# TopMetal1 straps, each starting at its rail's header. The VDD header is the
# lowest, so VDD straps go on past it to 2 um beyond the core's top rail,
# room for the cuts onto that rail: the rows and the north SRAMs' Metal5
# stripes above the VDD header have no other way to VDD than a tap's jumper
set ::straps {}
set ::strap_top [expr {$core_y1 + 2.0}]
set ::header_y0 $header_y0
set ::header_height $header_height
set ::strap_gap 4.0
set ::core_x0 $core_x0
set ::clearance $clearance
proc strap_top {net} {
  if {$net eq "VDD"} {
    return $::strap_top
  }
  return [expr {[dict get $::header_y0 $net] + $::header_height}]
}

# A strap keeps clear of other straps, and of every jumper that it would
# cross on its way to its header, unless the jumper is of its own rail and
# covers it
proc strap_fits {net x0 x1} {
  set top [strap_top $net]
  foreach jumper $::jumpers {
    lassign $jumper jumper_net jumper_x0 jumper_x1
    set near [expr {$x0 < $jumper_x1 + $::clearance && $x1 > $jumper_x0 - $::clearance}]
    set crosses [expr {$top > [dict get $::header_y0 $jumper_net]}]
    set covered [expr {$jumper_net eq $net && $x0 >= $jumper_x0 && $x1 <= $jumper_x1}]
    if {$near && $crosses && !$covered} {
      return 0
    }
  }
  foreach strap $::straps {
    lassign $strap strap_net strap_x0 strap_x1
    if {$x0 < $strap_x1 + $::strap_gap && $x1 > $strap_x0 - $::strap_gap} {
      return 0
    }
  }
  return 1
}

# Draw a strap at the nearest place to its planned one that fits, at most
# 30 um away. Straps stand on whole microns from the core's west edge: a
# trial off that grid lost 406 cut arrays in the grid generator
proc add_strap {net x0 width y0} {
  set x0 [expr {$::core_x0 + round($x0 - $::core_x0)}]
  for {set step 0} {$step <= 15} {incr step} {
    foreach shift [list [expr {2.0 * $step}] [expr {-2.0 * $step}]] {
      set x [expr {$x0 + $shift}]
      if {[strap_fits $net $x [expr {$x + $width}]]} {
        set y1 [strap_top $net]
        supply_shape $net TopMetal1 $x $y0 [expr {$x + $width}] $y1
        lappend ::straps [list $net $x [expr {$x + $width}] $y0 $y1]
        puts [format "Strap %s at x %.2f, %.1f um wide, %+.0f um from its plan" $net $x $width $shift]
        return
      }
    }
  }
  utl::error FLW 933 "No room for a $width um $net strap within 30 um of x $x0."
}

# West zone: one pair
set bottom [expr {$core_y0 - 2.0}]
add_strap VSS [expr {$core_x0 + 20}] 10.0 $bottom
add_strap VDD [expr {$core_x0 + 70}] 8.0 $bottom

# FEC region: ten groups of a VDD_FEC and a VSS strap 14 um wide and a VDD
# strap 8 um wide that passes over the region without cuts to feed the south
# channel. The groups are spread evenly over the region's width, so that its
# east end, beside the delay SRAMs, is fed as well as its middle
set groups 10
set group_pitch [expr {($fec_x1 - $fec_x0) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
  set x [expr {$fec_x0 + $group * $group_pitch + 12.0}]
  add_strap VDD_FEC $x 14.0 $fec_y0
  add_strap VSS [expr {$x + $group_pitch / 3}] 14.0 $bottom
  add_strap VDD [expr {$x + 2 * $group_pitch / 3}] 8.0 $bottom
}

# East of the region: five pairs of VSS and VDD straps 12 um wide over the
# clamps, the transmit buffer's SRAM column and the east zone
set east_x0 [expr {$fec_x1 + 30}]
set east_pairs 5
set east_pitch [expr {($core_x1 - 20 - $east_x0) / $east_pairs}]
for {set pair 0} {$pair < $east_pairs} {incr pair} {
  set x [expr {$east_x0 + $pair * $east_pitch}]
  add_strap VSS $x 12.0 $bottom
  add_strap VDD [expr {$x + $east_pitch / 2}] 12.0 $bottom
}

# Tie straps of VDD_FEC and VSS on TopMetal2 at the lane-band boundaries,
# which share current between the straps of the region. Release 4.3 was
# placed with each pair 4 um apart, and the detailed placer reads their
# cuts, so they are drawn here as then. The routed layout's tie step
# (tie_straps.tcl) moves them 6 um apart, as kit rule TM2.bR asks
set band_height [expr {($fec_y1 - $fec_y0) / 4}]
for {set band 1} {$band < 4} {incr band} {
  set y [expr {$fec_y0 + $band * $band_height}]
  supply_shape VDD_FEC TopMetal2 $fec_x0 [expr {$y - 12}] $fec_x1 [expr {$y - 2}]
  supply_shape VSS TopMetal2 $fec_x0 [expr {$y + 2}] $fec_x1 [expr {$y + 12}]
}

# Taps: TopMetal2 pins of 60 by 20 um on the north edge, each joined to its
# header by a TopMetal1 jumper that passes the other headers without cuts.
# Four VDD_FEC taps lie over the region, four VDD taps over the always-on
# zones and six VSS taps along the edge. The jumper is 28 um wide, because
# TopMetal1 wider than 30 um needs slits (rule Slt.c.TM1). The taps were
# placed for release 4.0's straps and stay there; the straps above are laid
# around their jumpers.
#
# A jumper may cover a strap of its own rail but must otherwise keep clear
# of every strap, because a narrow gap to its own rail breaks TopMetal1
# spacing, and a strap that sticks out of a jumper gets no cuts of its own
# to the header or the followpins under it
proc jumper_fits {net x0 x1} {
  set y0 [dict get $::header_y0 $net]
  foreach strap $::straps {
    lassign $strap strap_net strap_x0 strap_x1 strap_y0 strap_y1
    set near [expr {$strap_x0 < $x1 + $::clearance && $strap_x1 > $x0 - $::clearance && $strap_y1 > $y0}]
    set covered [expr {$strap_x0 >= $x0 && $strap_x1 <= $x1}]
    if {$near && ($strap_net ne $net || !$covered)} {
      return 0
    }
  }
  foreach tap $::taps {
    lassign $tap tap_x0 tap_x1
    if {$tap_x0 < $x1 + $::clearance + 5 && $tap_x1 > $x0 - $::clearance - 5} {
      return 0
    }
  }
  return 1
}
set ::taps {}
set ::clearance $clearance

# Take each tap from the pin table, which places them where their jumpers
# fit, and refuse one that its header does not span or whose jumper would
# touch another rail's strap
set pin_table [file join [file dirname [info script]] pins.txt]
set tap_count 0
set table [open $pin_table]
while {[gets $table line] >= 0} {
  set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
  if {[llength $fields] != 7 || [lindex $fields 0] ni {VDD VDD_FEC VSS}} {
    continue
  }
  lassign $fields net layer_name rect x0 y0 x1 y1
  if {$layer_name ne "TopMetal2" || $rect ne "RECT" || abs($x1 - $x0 - $tap_width) > 0.001 ||
      abs($y1 - $die_y1) > 0.001 || abs($y1 - $y0 - $tap_height) > 0.001} {
    utl::error FLW 931 "Tap $net at x $x0 in [file tail $pin_table] is not a $tap_width by $tap_height um TopMetal2 pin on the north edge."
  }
  lassign [dict get $header_x $net] header_x0 header_x1
  set jumper_x0 [expr {$x0 + ($tap_width - $jumper_width) / 2}]
  set jumper_x1 [expr {$jumper_x0 + $jumper_width}]
  if {$x0 < $header_x0 || $x1 > $header_x1 || ![jumper_fits $net $jumper_x0 $jumper_x1]} {
    utl::error FLW 930 "Tap $net at x $x0 to $x1 in [file tail $pin_table] does not reach its header clear of the other straps."
  }
  lappend ::taps [list $x0 $x1]
  supply_shape $net TopMetal2 $x0 $y0 $x1 $y1
  supply_shape $net TopMetal1 $jumper_x0 [dict get $header_y0 $net] $jumper_x1 $die_y1
  set net_object [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_object $net]
    $bterm setSigType [$net_object getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer TopMetal2] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
  puts [format "Tap %s at x %.2f" $net [expr {($x0 + $x1) / 2}]]
  incr tap_count
}
close $table
if {$tap_count != 14} {
  utl::error FLW 932 "Found $tap_count taps in [file tail $pin_table], where 4 VDD, 4 VDD_FEC and 6 VSS are planned."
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
