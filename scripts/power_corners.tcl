if {[catch {

# INPUTS
foreach name {POWER_TILE_NETLIST POWER_SLICE_NETLIST POWER_TILE_SPEF POWER_SLICE_SPEF POWER_PORTS POWER_ACTIVITY} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
if {![llength $::env(POWER_LIBS)]} { error "no libraries given" }
set out $::env(POWER_OUT)
file mkdir $out

# LIBRARIES
foreach lib $::env(POWER_LIBS) {
    if {![file readable $lib]} { error "missing library $lib" }
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TILE_NETLIST)
link_design dpd_tile

set slices [lsort [lmap slice [get_cells * -filter "ref_name == dpd_slice"] { get_full_name $slice }]]
if {![llength $slices]} { error "the tile netlist holds no dpd_slice" }

# PARASITICS
read_spef $::env(POWER_TILE_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
}

# A driver whose net has no load is left out of the parasitics, and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
    error "unreadable annotation report: [string range $annotation 0 300]"
}
set unannotated_nets 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
        continue
    }
    if {$section eq "" || ![string match " *" $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$section eq "partial" || ![llength $pin]
        || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction != output"]]} {
        incr unannotated_nets
    }
}

# PORTS
# Only the drivers and loads of the tile's ports are read. With the SDC's clocks defined, the timer would run
# every clock net at the clock's rate and ignore the gating and idle time that the simulation saw.
source $::env(POWER_PORTS)

# ACTIVITY
set_cmd_units -time ns
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
}
close $handle
if {![dict size $activity]} { error "no activity in $::env(POWER_ACTIVITY)" }

proc plain {name} { string map {\\ {}} $name }

set annotated 0
set missing {}
foreach port [all_inputs] {
    set name [plain [get_full_name $port]]
    if {![dict exists $activity $name]} { lappend missing $name; continue }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
}

# Every driver pin takes the activity of its net, or else its own, and the loads follow their driver. A pin that
# the simulation recorded neither way takes what the timer propagates through its cell, which is exact for an
# inverter or buffer and the data input's activity for a register.
set propagated {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set name [plain [get_full_name $net]]
    if {![dict exists $activity $name]} {
        set name [plain [get_full_name $pin]]
    }
    if {![dict exists $activity $name]} {
        set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { lappend propagated $name }
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
}

set results [open $out/results.tsv w]
puts $results "slices\t[llength $slices]"
puts $results "unannotated_nets\t$unannotated_nets"
puts $results "annotated_drivers\t$annotated"
puts $results "unannotated_ports\t[llength $missing]"
puts $results "propagated_drivers\t[llength $propagated]"
set listing [open $out/unannotated.txt w]
foreach name $missing { puts $listing "port $name" }
foreach name $propagated { puts $listing "propagated $name" }
close $listing

# POWER BY LEVEL
set scene [expr {[llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner]}]
set sums [dict create]
set counts [dict create]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [get_full_name $inst]
    set owner top
    foreach slice $slices {
        if {[string match $slice/* $name]} { set owner $slice; break }
    }
    set kind [expr {[string match fake* [get_property $inst ref_name]] ? "sram" : "cells"}]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    foreach part {internal switching leakage} {
        set key "$owner\t$kind\t$part"
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + [set $part]}]
    }
    dict incr counts "$owner $kind"
}
dict for {key watts} $sums {
    puts $results "power\t$key\t$watts"
}
dict for {key count} $counts {
    puts $results "instances\t[join $key \t]\t$count"
}
close $results

with_output_to_variable summary { report_power -digits 4 }
set report [open $out/report_power.txt w]
puts $report $summary
close $report

} message]} {
    puts "power failed: $message"
    exit 1
}
puts "power done"
exit 0
