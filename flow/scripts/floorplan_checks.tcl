source [file join [file dirname [info script]] checks.tcl]
run_stage_checks floorplan 1 1

# DEF for the floorplan check, which reads no database
write_def [file join $::env(RESULTS_DIR) 2_floorplan.def]
