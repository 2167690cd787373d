source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) $::env(TIMING_STAGE)_timing.rpt]
set handle [open $report w]
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts $handle "stage $::env(TIMING_STAGE)"
puts $handle [format "worst_setup_slack_ps %.1f" $worst]
puts $handle [format "total_negative_slack_ps %.1f" $total]
close $handle
puts [format "timing at %s: worst setup slack %.1f ps, total negative %.1f ps" \
  $::env(TIMING_STAGE) $worst $total]

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
