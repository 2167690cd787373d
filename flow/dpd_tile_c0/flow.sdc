source [file join [file dirname [file normalize [info script]]] ../dpd_tile/flow.sdc]

# CROSSING DATA PINS
# Sign-off never times hold on a crossing's data pins: the functional SDC
# releases them, and shift mode holds every scan flop on its scan input. The
# release is put back on the data pins alone, so that repair pads the scan
# paths of shift mode and nothing that sign-off does not time.
foreach domain {clk_dac clk_obs clk_fab} {
  foreach {launch capture} [list $domain clk_dsp clk_dsp $domain] {
    set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
    set_false_path -hold -from [get_clocks $launch] -to $data_pins
  }
}
