lassign $argv top out_dir sdc file_list
set black_boxes [lrange $argv 4 end]
if {$file_list eq "" || ![file exists $file_list]} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST \[BLACK_BOX ..\]"
}
file mkdir $out_dir

# LIBRARIES
# Every threshold flavour at the slow corner. The cell libraries come first because the first one sets the time unit
# (ps), and the macros' typical-only views (ns) follow.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
        }
        lappend cell_libs {*}$found
    }
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin. The platform bars the fractional sizes for routing, the scan flops until the layout
# swaps them in, and clock gates beyond those that the RTL instantiates.
set barred {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
read_liberty -dont_use $barred {*}$cell_libs
read_liberty {*}$macro_libs
set_thread_count 8

# REGISTERS AND HIERARCHY
# Registers keep their names and polarity so that the layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_keep_hierarchy -all -across

# SOURCES
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list_file

# Synchronizers and clock gates keep their borders. Logic merged across them puts a reset pin into the gates of
# ordinary registers, in place of the bypass multiplexer that shift mode's case analysis holds.
set bordered {}
foreach source $sources {
    set handle [open $source]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\mmodule\s+(dpd_\w*sync|dpd_clock_\w+)\M} $text] {
        lappend bordered $name
    }
}
if {[llength $bordered]} {
    set_keep_hierarchy $bordered
}
set box_options {}
foreach box $black_boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# A level may ask for more effort or an area goal through SYNTH_STRATEGY, such as revision D0's area recovery. The
# released levels leave it empty.
set strategy {}
if {[info exists env(SYNTH_STRATEGY)]} {
    set strategy $env(SYNTH_STRATEGY)
}
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages {*}$strategy
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/netlist.v

# CELLS BY UNIT
# Each row counts the cells below one instance path, itself included, so a unit's figure holds its sub-units.
set sequential {^(DFF|SDF|DHL|DLL)}
set units [dict create . {0 0 0 0.0 0.0}]
set vt_count [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    set is_macro [expr {[string match fake* $master] || $master in $black_boxes}]
    set is_register [expr {!$is_macro && [regexp $sequential $master]}]
    if {!$is_macro && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr vt_count $vt }
    set parts [split $name /]
    set paths [list .]
    for {set depth 1} {$depth < [llength $parts]} {incr depth} {
        lappend paths [join [lrange $parts 0 [expr {$depth - 1}]] /]
    }
    foreach path $paths {
        if {![dict exists $units $path]} { dict set units $path {0 0 0 0.0 0.0} }
        lassign [dict get $units $path] cells registers macros cell_area macro_area
        if {$is_macro} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            incr registers $is_register
            set cell_area [expr {$cell_area + $area}]
        }
        dict set units $path [list $cells $registers $macros $cell_area $macro_area]
    }
}
set report [open $out_dir/units.tsv w]
puts $report "unit\tcells\tregisters\tmacros\tcell_area_um2\tmacro_area_um2"
foreach path [lsort [dict keys $units]] {
    lassign [dict get $units $path] cells registers macros cell_area macro_area
    puts $report [format "%s\t%d\t%d\t%d\t%.2f\t%.2f" $path $cells $registers $macros $cell_area $macro_area]
}
close $report

# THRESHOLD MIX
set total [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]
set summary [open $out_dir/summary.txt w]
lassign [dict get $units .] cells registers macros cell_area macro_area
puts $summary [format "top %s" $top]
puts $summary [format "cells %d" $cells]
puts $summary [format "registers %d" $registers]
puts $summary [format "macros %d" $macros]
puts $summary [format "cell_area_um2 %.2f" $cell_area]
puts $summary [format "macro_area_um2 %.2f" $macro_area]
foreach {vt label} {L lvt R rvt SL slvt} {
    set share [expr {$total ? 100.0 * [dict get $vt_count $vt] / $total : 0.0}]
    puts $summary [format "%s_cells %d" $label [dict get $vt_count $vt]]
    puts $summary [format "%s_share_pct %.1f" $label $share]
}
close $summary
