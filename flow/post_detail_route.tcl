# Detailed-routing hook

# Repair timing on the routed wires, route always-on nets off the fence
# again, then give the new cells their supply
source $::env(ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] fence_wires.tcl]
source [file join [file dirname [info script]] physical_cells.tcl]
