# Repair hook

# Share the tie cells, then sort the cells that repair added by domain
set flow_scripts [file dirname [info script]]
source [file join $flow_scripts tie_cells.tcl]
source [file join $flow_scripts domain_fix.tcl]
