source $::env(CHECK_BASE_SDC)

# The contribution bus loses its output budget, as in a merge that dropped it.
unset_output_delay -clock clk [get_ports con_data*]
