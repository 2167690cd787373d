source [file join [file dirname [file normalize [info script]]] ../../../constraints/dpd_slice_c0.shift.sdc]

# A second clock on the slice pin, added once the gates' clocks are defined, reaches every gate's clock pin, so the
# domain of each gate's clock cannot be told.
create_clock -name clk_twin -period 10000 -add [get_ports clk]
