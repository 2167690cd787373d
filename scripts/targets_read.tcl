# LAYOUT AND LIBRARIES
foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
read_def $::env(TARGETS_DEF)

# CONSTRAINTS AND PARASITICS
# The sign-off SDCs take their port budgets from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
if { $::env(TARGETS_SPEF) != "" } {
  # Coupling lines to a net that shares its name with an instance (the leaf buffers of scan_en) name nodes that
  # the reader cannot find. They are dropped, and the ground capacitance of those nets stays.
  suppress_message STA 1652
  read_spef $::env(TARGETS_SPEF)
} else {
  source $::env(TARGETS_RC)
  estimate_parasitics -placement
}
report_worst_slack -max
