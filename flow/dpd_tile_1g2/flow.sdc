source [file join [file dirname [file normalize [info script]]] ../../constraints/dpd_tile_1g2.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that hold is repaired on the shift paths as
# well. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# CROSSINGS IN SHIFT MODE
# Shift mode clocks every domain from the one test clock, so the crossings that
# the functional SDC releases from hold are timed there as zero-cycle paths.
# The flow takes the release back, so that hold repair pads them in both modes.
# Every period is a whole multiple of clk_dsp's with a common first edge, so the
# functional check is the same zero-cycle check.
foreach domain {clk_dac clk_obs clk_fab} {
  unset_path_exceptions -hold -from [get_clocks clk_dsp] -to [get_clocks $domain]
  unset_path_exceptions -hold -from [get_clocks $domain] -to [get_clocks clk_dsp]
}
