if {[catch {

# DESIGN
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
read_spef $::env(ARRIVAL_SPEF)
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# REFERENCE ARRIVALS
# A budget counts from the rising clock edge at its reference pin, late for a
# maximum and early for a minimum. The arrival properties read a timing that is
# up to date, so the totals are reported first.
report_tns
set out [open $::env(ARRIVAL_OUT) w]
foreach {clock pin} $::env(ARRIVAL_REFERENCES) {
    set found [get_pins -quiet $pin]
    if {![llength $found]} { error "no reference pin $pin" }
    set early [get_property $found arrival_min_rise]
    set late [get_property $found arrival_max_rise]
    if {$early in {INF -INF} || $late in {INF -INF}} { error "no clock arrival at $pin" }
    puts $out [join [list $clock $pin [format %.1f $early] [format %.1f $late]] \t]
}
close $out

} message]} {
    puts "arrivals failed: $message"
    exit 1
}
puts "arrivals done"
exit 0
