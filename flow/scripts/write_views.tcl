source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "views: one corner a session, not $view_corner"
}
file mkdir $::env(VIEW_DIR)

# The views are timed by the functional constraints without set_driving_cell,
# which would add the clock driver's delay into every arc of the model. The
# copy goes beside the views, so that the results folder is only read.
set source_sdc [open $::env(FLOW_SDC)]
set view_sdc $::env(VIEW_DIR)/views_$view_corner.sdc
set sdc [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $source_sdc
close $sdc

# DESIGN
# Port budgets count from the built tree, so the constraints are read again
# once the wires are annotated.
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $view_sdc
source $::env(SET_RC_TCL)
set view_spef $::env(RESULTS_DIR)/$stage.spef
if { [env_var_exists_and_non_empty VIEW_SPEF] } {
  set view_spef $::env(VIEW_SPEF)
}
read_spef $view_spef
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# SUPPLY PINS
# The grid brings its pins out on its top layer alone. Chip integration may join
# the block on the layers in VIEW_STRAP_PINS as well, so each strap there is
# made a pin of the abstract, in this session only.
if { [env_var_exists_and_non_empty VIEW_STRAP_PINS] } {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if { $net eq "NULL" || $bterm eq "NULL" } {
      error "views: no supply pin $net_name"
    }
    set added 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ni $::env(VIEW_STRAP_PINS) } {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr added
      }
    }
    if { $added == 0 } {
      error "views: $net_name has no straps on $::env(VIEW_STRAP_PINS)"
    }
    puts "views: $net_name gets $added strap pins on $::env(VIEW_STRAP_PINS)"
  }
}

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "views: $view_corner written to $::env(VIEW_DIR)"
