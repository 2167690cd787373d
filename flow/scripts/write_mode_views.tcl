source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "mode views: one corner a session, not $view_corner"
}
file mkdir $::env(VIEW_DIR)

# CONSTRAINTS
# Each file is copied without set_driving_cell, as for the functional views. The
# lines left out are kept to time the reset pins as sign-off does.
set view_sdcs {}
set driver_lines {}
foreach source_path $::env(VIEW_SDCS) {
  set source_file [open $source_path]
  set copy_path $::env(VIEW_DIR)/[file rootname [file tail $source_path]]_$view_corner.sdc
  set copy [open $copy_path w]
  foreach line [split [read $source_file] "\n"] {
    if { [string match "set_driving_cell*" [string trim $line]] } {
      lappend driver_lines $line
    } else {
      puts $copy $line
    }
  }
  close $source_file
  close $copy
  lappend view_sdcs $copy_path
}

# DESIGN
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
foreach sdc $view_sdcs {
  read_sdc $sdc
}
source $::env(SET_RC_TCL)
set view_spef $::env(RESULTS_DIR)/$stage.spef
if { [env_var_exists_and_non_empty VIEW_SPEF] } {
  set view_spef $::env(VIEW_SPEF)
}
read_spef $view_spef
foreach sdc $view_sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEW
if { [env_var_exists_and_non_empty VIEW_LIBRARY] } {
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_DIR)/$::env(VIEW_LIBRARY).lib
  puts "mode views: $::env(VIEW_LIBRARY) written to $::env(VIEW_DIR)"
}

# RESET PINS
# Every path from a reset pin ends at a bound of its own, so each row gives the
# slack of one endpoint, and the pin's delay is the bound less that slack. The
# rows at each input transition give the view's arcs. The sign-off drivers come
# last, since they hide a transition set before, and give the rows that are
# compared with sign-off.
proc reset_rows { out kind pin transition } {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set slack [get_property $path slack]
      if { $slack eq "INF" || $slack eq "-INF" } {
        continue
      }
      puts $out [join [list $kind $pin $edge $transition [format %.3f $slack] \
        [get_full_name [get_property $path endpoint]]] "\t"]
    }
  }
}

if { [env_var_exists_and_non_empty VIEW_RESET_PINS] } {
  set out [open $::env(VIEW_RESET_FILE) w]
  foreach pin $::env(VIEW_RESET_PINS) {
    foreach transition $::env(VIEW_RESET_TRANSITIONS) {
      set_input_transition $transition [get_ports $pin]
      reset_rows $out arc $pin $transition
    }
  }
  foreach line $driver_lines {
    uplevel #0 $line
  }
  foreach pin $::env(VIEW_RESET_PINS) {
    reset_rows $out driven $pin 0
  }
  close $out
  puts "mode views: reset pin delays written to $::env(VIEW_RESET_FILE)"
}
