# SLICE CLOCK GATES
# Read after the shift constraints in a session that times the shift paths at the tile's ports (the hand-off views
# and their comparison). With scan_mode at 1 the test enable holds each slice clock gate open, and the timer then
# propagates the gated clock without the gate's clock arc, so the slice chains lose the tree's latency behind the
# gates. Holding the test enable at 0 in these sessions times the clock through the gate, as sign-off does.
set_case_analysis 0 [get_pins u_slice_clock_gate_*/u_icg/SE]

# CLOCK GATES
# The same holds for the top's u_gate_* clock gates, whose clocks would otherwise start at the gate's output with
# none of the tree ahead of the gate.
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    if {[string match *u_gate_*/u_icg [get_full_name $cell]]} {
        lappend gate_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
}
if {![llength $gate_enables]} { error "no clock gate u_gate_*/u_icg found" }
set_case_analysis 0 $gate_enables
