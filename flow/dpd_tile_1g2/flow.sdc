source [file join [file dirname [file normalize [info script]]] ../../constraints/dpd_tile_1g2.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that hold is repaired on the shift paths as
# well. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# CROSSINGS IN SHIFT MODE
# Shift mode clocks every domain from the one test clock, so the crossings that
# the functional SDC releases from hold are timed there as zero-cycle paths.
# The flow takes the release back, so that hold repair pads them in both modes.
# The clocks share their first edge, and the hold checks between them are
# zero-cycle checks or looser ones.
foreach domain {clk_dac clk_obs clk_fab} {
  unset_path_exceptions -hold -from [get_clocks clk_dsp] -to [get_clocks $domain]
  unset_path_exceptions -hold -from [get_clocks $domain] -to [get_clocks clk_dsp]
}

# ASYNCHRONOUS CLOCKS WITHOUT A COMMON PERIOD
# At the grade the periods of clk_dac, clk_obs and clk_fab, rounded to 0.1 ps, share no common period, so the
# timer aligns their edges arbitrarily and times the shift-mode chains that pass between them through lockup
# latches as zero-cycle setup paths. No functional path joins two of these clocks, and shift mode times the chains
# at one test clock, so the flow's repair leaves their setup alone and keeps their hold.
foreach launch {clk_dac clk_obs clk_fab} {
  foreach capture {clk_dac clk_obs clk_fab} {
    if { $launch != $capture } {
      set_false_path -setup -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
