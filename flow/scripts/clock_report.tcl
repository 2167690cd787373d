# Tree latency, skew and the worst setup and hold path of each corner, into
# REPORTS_DIR/STAGE_clock.rpt; the worst slacks are printed as well.
proc report_clock_tree { stage } {
  set report [file join $::env(REPORTS_DIR) ${stage}_clock.rpt]
  set handle [open $report w]
  puts $handle "stage $stage"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {check side} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $corner -group_path_count 1 -format end -digits 1
      }
      set worst {}
      foreach line [split $text "\n"] {
        if { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
          lappend worst $slack
        }
      }
      set worst [expr { $worst == {} ? "none" : [tcl::mathfunc::min {*}$worst] }]
      puts $handle "worst_${side}_slack_$corner $worst"
      puts "$stage $corner: worst $side slack $worst ps"
      puts $handle $text
    }
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
    puts $handle "LATENCY $corner"
    puts $handle $text
    puts "$stage $corner latency:"
    puts $text
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
    puts $handle "SKEW $corner"
    puts $handle $text
    puts "$stage $corner skew:"
    puts $text
  }
  close $handle
}
