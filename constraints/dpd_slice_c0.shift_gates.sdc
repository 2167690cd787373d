# CLOCK GATES
# Read after the shift constraints in a session that times the shift paths at the slice's ports (the port
# comparison's routed slice). With scan_en at 1 OpenSTA keeps only the falling arc of each u_gate_* clock gate, so
# the gate's clock starts at its output with none of the tree ahead of the gate, about 150 ps early at SS. Holding
# the test enable at 0 on the gates alone times the clock through the gate, as sign-off does.
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    if {[string match *u_gate_*/u_icg [get_full_name $cell]]} {
        lappend gate_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
}
if {![llength $gate_enables]} { error "no clock gate u_gate_*/u_icg found" }
set_case_analysis 0 $gate_enables
