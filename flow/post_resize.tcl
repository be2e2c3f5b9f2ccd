# Repair hook

# Share the tie cells, then sort the cells that repair added by domain
set flow_scripts [file dirname [info script]]
source [file join $flow_scripts tie_cells.tcl]
source [file join $flow_scripts domain_fix.tcl]

# Hold the shared ties on SRAM pins
foreach {tie net} $::held_ties {
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
