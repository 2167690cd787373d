source [file join [file dirname [file normalize [info script]]] ../../../constraints/dpd_slice.func.sdc]

# A second clock on the slice pin reaches every register, so each startpoint of a hold buffer carries two.
create_clock -name clk_twin -period 888.9 -add [get_ports clk]
