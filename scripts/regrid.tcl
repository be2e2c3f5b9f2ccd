# Grid of the current scripts on an existing layout

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Remove the supply wires and taps, and the signal wires, which the drop
# does not depend on and the new straps may cross
foreach name {VDD VDD_FEC VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Unplace the standard cells while the grid is built, as at the floorplan,
# where the grid generator sees no cells in its way
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend placed [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus NONE
  }
}
source [file join [file dirname [info script]] .. flow pdn.tcl]
pdngen
source [file join [file dirname [info script]] .. flow grid_cuts.tcl]
foreach item $placed {
  lassign $item inst status location orient
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
write_def $::env(TRIAL_DEF)
