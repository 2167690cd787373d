source [file join [file dirname [info script]] checks.tcl]
run_stage_checks "global placement" 0 0

# Netlist with the stitched chains for the proof against the RTL, DEF for the
# floorplan check
write_verilog -remove_cells $::env(TAP_CELL_NAME) [file join $::env(RESULTS_DIR) 3_3_place_gp.v]
write_def [file join $::env(RESULTS_DIR) 3_3_place_gp.def]
