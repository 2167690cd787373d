source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# A routed tile with its extracted parasitics and the clock tree as built.
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# SETUP SLACK AT EACH NET'S DRIVER
set block [ord::get_db_block]
set handle [open $::env(SLACK_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set out [open $::env(SLACK_FILE) w]
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "net slacks: no net $name"
  }
  set slack INF
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
  } else {
    foreach bterm [$net getBTerms] {
      set slack [get_property [get_ports [$bterm getName]] slack_max]
    }
  }
  puts $out "$name $slack"
}
close $out
puts "net slacks: [llength $names] nets"
