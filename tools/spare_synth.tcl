lassign $argv module_file out_file plan_file
if {$plan_file eq "" || ![file exists $module_file] || ![file exists $plan_file]} {
    error "usage: gatesyn tools/spare_synth.tcl MODULE.v OUT.v SPARE_PLAN"
}

# SPARE TYPES
# The plan's lines of cells name the only types that the mapping may use; flops and ties are not mapped.
set handle [open $plan_file]
set types {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "cells"} {
        foreach cell [lrange $line 2 end] {
            if {![regexp {^(SDF|DFF|TIE)} $cell] && [lsearch -exact $types $cell] < 0} { lappend types $cell }
        }
    }
}
close $handle
if {$types eq {}} {
    error "spare synthesis: $plan_file names no gate types"
}

# LIBRARIES
# The regular-Vt cells at the slow corner, every cell but the spare types barred.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
        error "expected one $group RVT SS library in $lib_dir, found [llength $found]"
    }
    lappend libs {*}$found
}
read_liberty {*}$libs
set_dont_use *
unset_dont_use $types
set_thread_count 4

# MAPPING
set module [file rootname [file tail $module_file]]
read_rtl -top $module $module_file
synthesize -goal area
report_cell_usage > [file rootname $out_file].cells.txt
write_netlist -flat $out_file
