# Clock-tree step set-up

source [file join [file dirname [info script]] domain_legalize.tcl]
source [file join [file dirname [info script]] scan_port_buffers.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

# Hold the scan output gates where placement legalized them beside their
# ports. The tree's legalization otherwise pushed one 30 um further from its
# port, out of the reach that the floorplan allows
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_scan_out_gate_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
