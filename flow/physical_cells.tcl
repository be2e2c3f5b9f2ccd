# Supply of fill and antenna cells

# Fill and antenna cells drive nothing, so they take the supply of the rows
# they stand in: those inside the fence join the FEC group under a u_fec/
# name, which the supply rule joins to VDD_FEC, and the others stay on VDD
set block [ord::get_db_block]
set fec_group [$block findGroup fec]
set fec_box [lindex [[$block findRegion fec] getBoundaries] 0]
set fec_supply [$block findNet VDD_FEC]
set aon_supply [$block findNet VDD]

set counts [dict create VDD_FEC 0 VDD 0]
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst supply] ne "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set drives 1
    }
  }
  if {$drives} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$fec_box xMin] && [$box xMax] <= [$fec_box xMax] &&
                    [$box yMin] >= [$fec_box yMin] && [$box yMax] <= [$fec_box yMax]}]
  if {$inside} {
    set supply VDD_FEC
    set net $fec_supply
    if {[$inst getGroup] ne $fec_group} {
      $fec_group addInst $inst
    }
    if {![string match {u_fec\\/*} [$inst getName]]} {
      $inst rename "u_fec\\/[$inst getName]"
    }
  } else {
    set supply VDD
    set net $aon_supply
  }
  odb::dbStringProperty_create $inst supply $supply
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict incr counts $supply
}
global_connect
puts "Fill and antenna cells: [dict get $counts VDD_FEC] on VDD_FEC inside the fence, [dict get $counts VDD] on VDD"
