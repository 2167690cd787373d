source [file join [file dirname [info script]] clock_report.tcl]

# The extracted wires go to every corner, since a single read annotates only one.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_clock_tree 6_final
