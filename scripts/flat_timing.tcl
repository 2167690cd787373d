if {[catch {

# INPUTS
set inputs {FLAT_TILE_NETLIST FLAT_SLICE_NETLIST FLAT_TILE_SPEF FLAT_SLICE_SPEF FLAT_SDC}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
if {![llength $::env(FLAT_LIBS)]} { error "no libraries given" }
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} { error "missing library $lib" }
}
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
file mkdir $out

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design dpd_tile

set slices [get_cells * -filter "ref_name == dpd_slice"]
if {![llength $slices]} { error "the tile netlist holds no dpd_slice" }
set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]

# PARASITICS
read_spef $::env(FLAT_TILE_SPEF)
foreach slice $slice_names {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The SDC measures its port budgets from the built tree, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The tile's SDC derates only the macros of the tile. The slice's own SDC gives its macros the same 10%, since
# they too have only a typical view.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} continue
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
}

set results [open $out/results.tsv w]
puts $results "slices\t[llength $slice_names]"

# ANNOTATION
# A driver whose net has no load is left out of the parasitics (the unused carry of an adder, unread macro
# outputs). It is listed but not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded {}
set partial {}
set counts {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
        dict set counts $section $count
        continue
    }
    if {![string match " *" $line] || $section eq ""} continue
    set name [string trim $line]
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend unannotated $name
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction != output"]
    if {[llength $loads]} { lappend unannotated $name } else { lappend unloaded $name }
}
if {[dict size $counts] != 2 || [dict get $counts whole] != [llength $unannotated] + [llength $unloaded]
    || [dict get $counts partial] != [llength $partial]} {
    error "unreadable annotation report: [string range $annotation 0 300]"
}
puts $results "unannotated\t[llength $unannotated]"
puts $results "partially_unannotated\t[llength $partial]"
puts $results "unloaded_drivers\t[llength $unloaded]"
set listing [open $out/unannotated.txt w]
foreach name $unannotated { puts $listing "loaded $name" }
foreach name $unloaded { puts $listing "unloaded $name" }
foreach name $partial { puts $listing "partial $name" }
close $listing

# WORST SLACK
proc worst_slack {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

puts $results "setup\t[worst_slack max]"
puts $results "hold\t[worst_slack min]"

# SLICE BOUNDARY
# Every path through a slice port, the clock pin aside. Its class follows its start and end (a tile port, a top
# register or a slice register), so that the envelope exchange is slice to slice.
set boundary {}
foreach slice $slice_names {
    foreach pin [get_pins $slice/*] {
        if {[regsub {^.*/} [get_full_name $pin] ""] ne "clk"} { lappend boundary $pin }
    }
}
puts $results "boundary_pins\t[llength $boundary]"

proc side {name} {
    foreach slice $::slice_names {
        if {[string match $slice/* $name]} { return slice }
    }
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} { return port }
    return top
}

set listed [open $out/boundary_paths.tsv w]
foreach {delay check} {max setup min hold} {
    set worst [dict create boundary ""]
    set rows {}
    foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set class "[side $start]_to_[side $stop]"
        foreach key [list boundary $class] {
            if {![dict exists $worst $key] || [dict get $worst $key] eq "" || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
        dict lappend rows $class [list $slack $class $start $stop]
    }
    dict for {key slack} $worst {
        puts $results "${key}_$check\t$slack"
    }
    puts $results "boundary_${check}_endpoints\t[llength [concat {*}[dict values $rows]]]"
    dict for {class found} $rows {
        foreach row [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]] {
            puts $listed "$check\t[join $row \t]"
        }
    }
}
close $listed
close $results

# REPORTS
proc write_report {file args} {
    with_output_to_variable text { report_checks {*}$args -fields {slew cap fanout} -digits 2 }
    set report [open $file w]
    puts $report $text
    close $report
}

write_report $out/setup.rpt -path_delay max -group_path_count 3
write_report $out/hold.rpt -path_delay min -group_path_count 3
write_report $out/boundary_setup.rpt -path_delay max -through $boundary -group_path_count 3 -endpoint_path_count 1
write_report $out/boundary_hold.rpt -path_delay min -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1

} message]} {
    puts "flat timing failed: $message"
    exit 1
}
puts "flat timing done"
exit 0
