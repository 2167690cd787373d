source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)

# The views are written from the flow's SDC without set_driving_cell, which
# would add the clock driver's delay into every arc of the model.
set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc [open $::env(RESULTS_DIR)/${stage}_abstract.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $source_sdc
close $sdc
load_design $stage.odb ${stage}_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_slow $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
