# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# Functional mode runs with the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell ICGx1_ASAP7_75t_R -from_pin CLK -pin GCLK [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 12 [all_outputs]

source /opt/signoff/sdc.tcl
set slice [at_mean_arrival clk]

# SAMPLE BROADCAST
set sample_inputs [get_ports {smp_data* smp_sync}]
set_input_delay {*}$slice -max 420 $sample_inputs
set_input_delay {*}$slice -min 30 $sample_inputs

# ENVELOPE EXCHANGE
set_input_delay {*}$slice -max 555 [get_ports env_in*]
set_input_delay {*}$slice -min 30 [get_ports env_in*]
set_output_delay {*}$slice -max 555 [get_ports env_out*]
set_output_delay {*}$slice -min -30 [get_ports env_out*]

# CONFIGURATION, SEQUENCER AND RESET
set control_inputs [get_ports {rst_n cfg_valid cfg_write cfg_space cfg_addr* cfg_wdata* seq_load seq_cfg_index* seq_coef_index* seq_swap seq_enable}]
set control_outputs [get_ports {cfg_done cfg_rdata* seq_ready}]
set_input_delay {*}$slice -max 420 $control_inputs
set_input_delay {*}$slice -min 30 $control_inputs
set_output_delay {*}$slice -max 350 $control_outputs
set_output_delay {*}$slice -min -30 $control_outputs

# CONTRIBUTIONS
set contribution_outputs [get_ports {con_data* con_sync}]
set_output_delay {*}$slice -max 350 $contribution_outputs
set_output_delay {*}$slice -min -30 $contribution_outputs

# SCAN
set_input_delay {*}$slice -max 500 [get_ports scan_in*]
set_input_delay {*}$slice -min 30 [get_ports scan_in*]
set_output_delay {*}$slice -max 500 [get_ports scan_out*]
set_output_delay {*}$slice -min -30 [get_ports scan_out*]
