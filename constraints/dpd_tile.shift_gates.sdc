# SLICE CLOCK GATES
# Read after the shift constraints in a session that times the shift paths at the tile's ports (the hand-off views
# and their comparison). With scan_mode at 1 the test enable holds each slice clock gate open, and the timer then
# propagates the gated clock without the gate's clock arc, so the slice chains lose the tree's latency behind the
# gates. Holding the test enable at 0 in these sessions times the clock through the gate, as sign-off does.
set_case_analysis 0 [get_pins u_slice_clock_gate_*/u_icg/SE]
