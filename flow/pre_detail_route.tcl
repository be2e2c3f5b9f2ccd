# Detailed-routing set-up

source [file join [file dirname [info script]] domain_legalize.tcl]
source [file join [file dirname [info script]] late_repair.tcl]
source [file join [file dirname [info script]] fence_routes.tcl]
