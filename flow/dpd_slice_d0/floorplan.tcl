source [file join [file dirname [info script]] .. scripts slice_floorplan.tcl]
source [file join [file dirname [info script]] .. scripts scaled_pins.tcl]
