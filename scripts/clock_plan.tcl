if {[catch {

# INPUTS
set session [expr {[info exists ::env(CLOCK_PLAN_SESSION)] ? $::env(CLOCK_PLAN_SESSION) : "plan"}]
if {$session ni {plan pins}} { error "unknown session $session" }
set inputs {FLAT_TILE_NETLIST FLAT_SLICE_NETLIST FLAT_SDC}
if {$session eq "plan"} { lappend inputs FLAT_TILE_SPEF FLAT_SLICE_SPEF }
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}
if {![info exists ::env(FLAT_LIBS)] || ![llength $::env(FLAT_LIBS)]} { error "no libraries given" }
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} { error "missing library $lib" }
}
if {![info exists ::env(CLOCK_PLAN_CLASSES)] || ![llength $::env(CLOCK_PLAN_CLASSES)]} {
    error "no path classes given"
}
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design dpd_tile

set slice_names [lsort [lmap slice [get_cells * -filter "ref_name == dpd_slice"] { get_full_name $slice }]]
if {![llength $slice_names]} { error "the tile netlist holds no dpd_slice" }

# PARASITICS
# The clock pin rule reads none, since whether a clock reaches a pin depends on the netlist and the constraints
# alone.
if {$session eq "plan"} {
    read_spef $::env(FLAT_TILE_SPEF)
    foreach slice $slice_names {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }

    # A loaded net without parasitics would shorten the tree it sits in, so none is allowed. Drivers with no load
    # (unread macro outputs, unused carries) are left out of the SPEF and are not counted.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set found {}
    set section ""
    set loaded 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
            set section [expr {$part eq "" ? "whole" : "partial"}]
            dict set found $section $count
            continue
        }
        if {$section ne "whole" || ![string match " *" $line]} continue
        set pin [get_pins -quiet [string trim $line]]
        if {![llength $pin]
            || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction != output"]]} {
            incr loaded
        }
    }
    if {[dict size $found] != 2} { error "unreadable annotation report: [string range $annotation 0 300]" }
    if {$loaded || [dict get $found partial]} {
        error "$loaded loaded nets without parasitics, [dict get $found partial] partly without"
    }
}

# CONSTRAINTS
# Before the clock tree the SDC's arrival helper must not measure one, and it then takes the clock alone.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_PLAN_CLOCK_TREE)] ? $::env(CLOCK_PLAN_CLOCK_TREE) : 1}]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice's macros get the same 10% as the tile's, since they too have only a typical view.
set macro_refs {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach macro $macro_refs {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} continue
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
}

set results [open $out/results.tsv w]
proc record {args} {
    puts $::results [join $args \t]
}

# CLOCK PINS
# Every register and macro clock pin must see a clock on each edge that its arcs start from (a rising flop needs
# the rising edge). The clocks property alone is not enough: behind a clock gate whose test enable is held at 1 the
# timer passes only the falling edge, and the pin still lists the clock.
proc active_edges {pin} {
    set cell [get_cells -of_objects $pin]
    set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
    if {![dict exists $::active_edges $key]} {
        set found {}
        foreach other [get_pins -of_objects $cell] {
            if {$other eq $pin} continue
            with_output_to_variable text [list report_edges -from $pin -to $other]
            foreach {- edge} [regexp -all -inline -line {^\s+([\^v]) -> } $text] { dict set found $edge 1 }
        }
        dict set ::active_edges $key [lsort [dict keys $found]]
    }
    return [dict get $::active_edges $key]
}

# The clock gate, port or cell that drives a clock pin through buffers and inverters, for the report.
proc clock_source {pin} {
    for {set step 0} {$step < 200} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return "unconnected" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {![llength $driver]} {
            set boundary [get_pins -quiet [get_full_name $net]]
            if {[llength $boundary] == 1 && [get_property $boundary is_hierarchical]} {
                set pin $boundary
                continue
            }
            set port [get_ports -quiet -of_objects $net]
            return [get_full_name [expr {[llength $port] ? $port : $net}]]
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[string match ICG* [get_property $cell ref_name]] || [llength $inputs] != 1} {
            return [get_full_name $cell]
        }
        set pin $inputs
    }
    return [get_full_name $pin]
}

# A clock pin session ends after this section, and the plan's sessions skip it.
if {$session eq "pins"} {
    set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
    set macro_names [lmap macro $macros { get_full_name $macro }]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} { dict set pins [get_full_name $pin] $pin }
    }
    set registers [dict size $pins]
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro -filter "is_clock"] { dict set pins [get_full_name $pin] $pin }
    }
    record clock_pins $registers [expr {[dict size $pins] - $registers}]

    set active_edges {}
    dict for {name pin} $pins {
        set edges [active_edges $pin]
        set clocked [expr {[llength [get_property $pin clocks]] && [llength $edges]}]
        foreach edge $edges {
            set value [get_property $pin [expr {$edge eq "^" ? "arrival_max_rise" : "arrival_max_fall"}]]
            if {![string is double -strict $value] || abs($value) > 1e9} { set clocked 0 }
        }
        if {!$clocked} { record unclocked $name [clock_source $pin] }
    }
    record done
    close $results
    puts "clock plan done"
    exit 0
}

# ARRIVALS
# Every figure is the late arrival of the rising edge, less that of the clock's own tile pin, as the targets
# script measures insertion. The slice clocks count from the clk_dsp pin.
proc origin_port {clock} {
    if {[string match clk_sl* $clock]} { return clk_dsp }
    return $clock
}
set origins {}
foreach clock [all_clocks] {
    set port [origin_port [get_name $clock]]
    if {![dict exists $origins $port]} {
        dict set origins $port [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
    }
}
proc arrival {pin {port clk_dsp}} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no arrival at [get_full_name $pin]: $value"
    }
    return [expr {$value - [dict get $::origins $port]}]
}
proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end] [llength $values]]
}
proc figures {values} {
    return [lmap value $values { format %.1f $value }]
}

record origin clk_dsp [format %.1f [dict get $origins clk_dsp]]

# SLICE CLOCK PINS
# A hierarchical pin has no arrival of its own in every timer, so the buffer that drives the pin is read.
foreach slice $slice_names {
    set net [get_nets -of_objects [get_pins $slice/clk]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $drivers] != 1} { error "[llength $drivers] drivers found for $slice/clk" }
    record slice_pin $slice [format %.1f [arrival $drivers]]
}

# REGISTERS
# Flops alone: the macros are listed on their own, and the lockup latches serve only the scan shift.
set register_clock {}
set slice_arrivals {}
set top_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_refs} continue
    set name [get_full_name $cell]
    dict set register_clock $name $pin
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set slice [lsearch -inline -exact $slice_names [lindex [split $name /] 0]]
    if {$slice ne ""} {
        dict lappend slice_arrivals $slice [arrival $pin]
    } elseif {"clk_dsp" in $clocks} {
        lappend top_arrivals [arrival $pin]
    }
}
set all_slices {}
foreach slice $slice_names {
    if {![dict exists $slice_arrivals $slice]} { error "no registers found in $slice" }
    record registers $slice {*}[figures [spread [dict get $slice_arrivals $slice]]]
    lappend all_slices {*}[dict get $slice_arrivals $slice]
}
record registers slices {*}[figures [spread $all_slices]]
if {![llength $top_arrivals]} { error "no top registers found on clk_dsp" }
record registers top {*}[figures [spread $top_arrivals]]

# SRAM CLOCK PINS
foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fake*"] { get_full_name $cell }]] {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "is_clock"] {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set port [origin_port $clock]
        record sram $macro [get_name $pin] [get_property [get_cells $macro] ref_name] $clock $port \
            [format %.1f [arrival $pin $port]]
    }
}

# WORST PATHS
# These come before the classes: after the many wide searches of the classes, the points of a new path were
# returned unreadable.
# Stages are the cells after the start point, so the launch clock to output is in neither sum. Wire is the delay
# into each input pin, cell the delay to each output.
proc clock_pin_arrival {pin} {
    if {[get_property $pin is_port]} { return port }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {![llength $clock_pin]} { return none }
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    return [format %.1f [arrival $clock_pin [origin_port $clock]]]
}

foreach {delay check} {max setup min hold} {
    set end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} { error "no $check path found" }
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set slack [get_property $end slack]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture_clock [get_property $end endpoint_clock]
    set stages 0
    set cell_delay 0.0
    set wire_delay 0.0
    set last ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$last ne ""} {
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr stages
                set cell_delay [expr {$cell_delay + $time - $last}]
            } else {
                set wire_delay [expr {$wire_delay + $time - $last}]
            }
        }
        set last $time
    }
    set capture_arrival none
    if {$capture_pin ne ""} {
        set capture_arrival [format %.1f [arrival $capture_pin [origin_port [get_name $capture_clock]]]]
    }
    record worst $check [format %.1f $slack] [get_full_name $start] [get_full_name $stop] \
        [clock_pin_arrival $start] $capture_arrival $stages [format %.1f $cell_delay] [format %.1f $wire_delay]
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2
    }
    set report [open $out/worst_$check.rpt w]
    puts $report $text
    close $report
}

# PATH CLASSES
# A class is named by the registers that launch and capture its paths. Each path's skew is the capture
# register's arrival less the launch register's.
proc class_registers {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            if {[dict exists $::register_clock $name]} { dict set names $name 1 }
        }
    }
    return [dict keys $names]
}

foreach {class launch_patterns capture_patterns} [concat {*}$::env(CLOCK_PLAN_CLASSES)] {
    set launch [class_registers $launch_patterns]
    set capture [class_registers $capture_patterns]
    set row [list [llength $launch] [llength $capture]]
    if {![llength $launch] || ![llength $capture]} {
        record class $class {*}$row 0 0
        continue
    }
    foreach side [list $launch $capture] {
        set values [lmap name $side { arrival [dict get $register_clock $name] }]
        lassign [spread $values] low - high
        lappend row [format %.1f $low] [format %.1f $high]
    }
    set skews {}
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -from [get_cells $launch] -to [get_cells $capture] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst($check) ""
        set pairs {}
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst($check) eq "" || $slack < $worst($check)} { set worst($check) $slack }
            set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
            lappend pairs [dict get $register_clock $start] [get_property $end endpoint_clock_pin]
        }
        set found_paths($check) [llength $ends]
        foreach {launch_pin capture_pin} $pairs {
            lappend skews [expr {[arrival $capture_pin] - [arrival $launch_pin]}]
        }
    }
    if {!$found_paths(setup) || !$found_paths(hold)} {
        record class $class [lindex $row 0] [lindex $row 1] $found_paths(setup) $found_paths(hold)
        continue
    }
    lassign [spread $skews] low - high
    record class $class [lindex $row 0] [lindex $row 1] $found_paths(setup) $found_paths(hold) \
        {*}[lrange $row 2 end] [format %.1f $low] [format %.1f $high] [format %.1f $worst(setup)] \
        [format %.1f $worst(hold)]
}

record done
close $results

} message]} {
    puts "clock plan failed: $message"
    exit 1
}
puts "clock plan done"
exit 0
