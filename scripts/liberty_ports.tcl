if {[catch {

# INPUTS
foreach name {PORTS_NETLISTS PORTS_SDC PORTS_TOP PORTS_LIBS PORTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "missing input $name: not set" }
}
foreach file [concat $::env(PORTS_NETLISTS) $::env(PORTS_LIBS) $::env(PORTS_SDC) $::env(PORTS_SPEF)] {
    if {![file readable $file]} { error "missing input $file" }
}
set out $::env(PORTS_OUT)
file mkdir $out

# DESIGN
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PORTS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(PORTS_TOP)

# PARASITICS
# The routed tile holds its slices as Liberty cells, as sign-off times it, so only its own SPEF is read.
foreach spef $::env(PORTS_SPEF) {
    read_spef $spef
}

# CONSTRAINTS
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
foreach sdc $::env(PORTS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# RESET PINS
# Each pair is a reset pin of the model and a clock pin of its setup arcs. The arc holds the SDC's bound against
# that clock's period, so the pin is bounded by the period, still without clock latency.
set resets {}
if {[info exists ::env(PORTS_RESET_CLOCKS)]} { set resets $::env(PORTS_RESET_CLOCKS) }
foreach {pin port} $resets {
    unset_path_exceptions -setup -from [get_ports $pin]
}
foreach {pin port} $resets {
    set found 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] ne $port} continue
            set_max_delay -ignore_clock_latency [get_property $clock period] -from [get_ports $pin] -to $clock
            incr found
        }
    }
    if {!$found} { error "no clock at $port for the reset pin $pin" }
}

# CLOCK PORTS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}

# PORT SLACKS
# The first slack query updates the timing once, and every later one reads the slacks of that update. A port
# without a constrained path reads INF, or it keeps a required time of exactly 0 (an unconnected input, or one
# without a clocked arrival), so both are taken as untimed.
set results [open $out/results.tsv w]
puts $results "ports\t[llength [get_ports *]]"
puts $results "clock_ports\t[join [lsort $clock_ports] ,]"
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set pin [sta::get_port_pin $port]
    set row [list pin $name $direction]
    foreach {bound check} {max setup min hold} {
        set slack [get_property $pin slack_$bound]
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $bound]
        if {$slack in {INF -INF} || $path eq "NULL" || [$path required] == 0} {
            set slack none
        } else {
            incr timed
        }
        lappend row $slack
    }
    puts $results [join $row \t]
}
close $results
if {!$timed} { error "no port is timed" }

} message]} {
    puts "liberty ports failed: $message"
    exit 1
}
puts "liberty ports done"
exit 0
