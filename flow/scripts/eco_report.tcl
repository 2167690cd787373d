source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The ECO's final database with its extracted parasitics and the clock tree as built.
set ::clock_tree_built 1
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SET_RC_TCL)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# NEW CELLS
set block [ord::get_db_block]
set nets {}
set listing [open $::env(ECO_REPORTS)/eco_cells.txt]
foreach line [split [read $listing] \n] {
  if { $line eq "" } {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if { $inst eq "NULL" } {
    error "eco report: no instance [lindex $line 0]"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
close $listing
puts "eco report: [llength $nets] nets driven by new cells"

# WORST PATHS THROUGH THEM
set report $::env(ECO_REPORTS)/eco_paths.rpt
set through [get_nets $nets]
foreach corner [sta::corners] {
  set name [$corner name]
  report_checks -through $through -path_delay max -corner $name -format full_clock_expanded -digits 1 \
    >> $report
  report_checks -through $through -path_delay min -corner $name -format full_clock_expanded -digits 1 \
    >> $report
}
puts "eco report: worst paths through new cells in $report"
