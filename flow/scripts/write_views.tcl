source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not $corner"
}

# The views are timed by the functional constraints without set_driving_cell,
# which would add the clock driver's delay into every arc of the model.
set source_sdc [open $::env(FLOW_SDC)]
set sdc [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $source_sdc
close $sdc

# Port budgets count from the built tree, so the constraints are read again
# once the wires are annotated.
set ::clock_tree_built 1
load_design $stage.odb views.sdc
read_spef $::env(RESULTS_DIR)/$stage.spef
read_sdc $::env(RESULTS_DIR)/views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "views: $corner written to $::env(VIEW_DIR)"
