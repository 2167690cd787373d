source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc
estimate_parasitics -placement
report_power

# SOURCES
# The top feeds the M5 straps from its own M6 straps, which cross the slice
# every FEED_PITCH um, so a source stands at each crossing. Power is the slow
# corner's at the default activity.
set supply 0.63
set report [open [file join $::env(REPORTS_DIR) $::env(IR_STAGE)_ir.rpt] w]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources [file join $::env(REPORTS_DIR) $::env(IR_STAGE)_ir_$net.vsrc]
  set handle [open $sources w]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M5" } {
        continue
      }
      set x [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
      for { set y [expr { [$wire yMin] / double($dbu) + 1.0 }] } { $y < [$wire yMax] / double($dbu) } \
        { set y [expr { $y + $::env(FEED_PITCH) }] } {
        puts $handle [format "%.3f, %.3f, 0.1, %.3f" $x $y $volts]
      }
    }
  }
  close $handle
  set csv [file join $::env(REPORTS_DIR) $::env(IR_STAGE)_ir_$net.csv]
  analyze_power_grid -net $net -vsrc $sources -voltage_file $csv
  set handle [open $csv]
  set worst 0.0
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    set fields [split $line ,]
    if { [llength $fields] >= 4 } {
      set drop [expr { abs([lindex $fields end] - $volts) }]
      set worst [expr { max($worst, $drop) }]
    }
  }
  close $handle
  set line [format "%s worst_drop_mv %.2f worst_drop_pct %.3f share_pct %.1f" $net [expr { $worst * 1000 }] \
    [expr { 100 * $worst / $supply }] $::env(IR_SHARE_PCT)]
  puts $line
  puts $report $line
}
close $report
