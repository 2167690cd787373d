source [file join [file dirname [file normalize [info script]]] ../dpd_tile/flow.sdc]

# SCAN INPUTS
# In shift mode the gated registers run on the gates' own clocks, so clk_dsp's
# mean arrival, from which the scan inputs are timed, is taken over the
# ungated registers alone and differs from the functional one that the flow
# sees. The scan inputs are padded 20 ps beyond the functional hold budget to
# cover the difference.
set_input_delay {*}$dsp -min 10 [get_ports scan_in*]
