source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] floorplan_checks.tcl]
