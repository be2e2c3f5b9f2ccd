# Clock-tree step set-up

source [file join [file dirname [info script]] domain_legalize.tcl]
source [file join [file dirname [info script]] scan_port_buffers.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
