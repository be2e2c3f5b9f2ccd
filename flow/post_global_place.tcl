# Global placement hook

# Put the SRAM read registers in the pin channels, in a scope of their own,
# add the spare cells and lay the reset trees, both at the global level of
# the interpreter because their procedures share variables, then stitch the
# chains, which take the spare flops in
set flow_scripts [file dirname [info script]]
apply {{script} {source $script}} [file join $flow_scripts sram_read_registers.tcl]
uplevel #0 [list source [file join $flow_scripts spares.tcl]]
uplevel #0 [list source [file join $flow_scripts reset_trees.tcl]]
source [file join $flow_scripts scan_stitch.tcl]
