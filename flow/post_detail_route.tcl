# Detailed-routing hook

# Route always-on nets off the fence again, then give the new cells their supply
source [file join [file dirname [info script]] fence_wires.tcl]
source [file join [file dirname [info script]] physical_cells.tcl]
