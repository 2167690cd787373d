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
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PORT GROUPS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}
set groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    regsub {\[\d+\]$} $name "" group
    dict lappend groups "$group $direction" $port
}
if {![dict size $groups]} { error "no ports" }

set results [open $out/results.tsv w]
puts $results "ports\t[llength [get_ports *]]"
puts $results "clock_ports\t[join [lsort $clock_ports] ,]"
dict for {key ports} $groups {
    lassign $key group direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
        set worst ""
        set start ""
        set end ""
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} { set worst none }
        puts $results "slack\t$group\t$direction\t$check\t$worst\t$start\t$end\t[llength $ports]"
    }
}
close $results

} message]} {
    puts "liberty ports failed: $message"
    exit 1
}
puts "liberty ports done"
exit 0
