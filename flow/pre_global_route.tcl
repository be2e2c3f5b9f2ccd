# Global routing set-up

source [file join [file dirname [info script]] domain_legalize.tcl]

# Time scan shift beside the flow's mode, whose constraints the clock-tree
# step wrote
set_mode flow
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source [file join [file dirname [info script]] scan_mode.tcl]
source [file join [file dirname [info script]] sram_hold.tcl]
