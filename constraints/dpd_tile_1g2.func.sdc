# CLOCKS
create_clock -name clk_dsp -period 833.3 [get_ports clk_dsp]
# clk_dac is four clk_dsp periods and clk_obs is taken as two, each 0.1 ps under the specification's rounded
# figure, so that the timer finds a common period with clk_dsp. Otherwise it aligns their edges arbitrarily, and
# the shift chains' lockup latch from clk_dac into clk_obs becomes a zero-cycle path in functional mode.
create_clock -name clk_dac -period 3333.2 [get_ports clk_dac]
create_clock -name clk_obs -period 1666.6 [get_ports clk_obs]
create_clock -name clk_fab -period 2666.7 [get_ports clk_fab]

# Each slice clock is a gated branch of clk_dsp. It is defined on the clock gate output with -combinational so that
# its latency is traced through the clock arc alone and never through the gate's enable latch.
foreach slice {0 1 2 3} {
    create_generated_clock -name clk_sl$slice -source [get_ports clk_dsp] -divide_by 1 -combinational \
        [get_pins u_slice_clock_gate_$slice/u_icg/GCLK]
}

set_clock_uncertainty -setup 25 [get_clocks {clk_dsp clk_sl0 clk_sl1 clk_sl2 clk_sl3}]
set_clock_uncertainty -setup 100 [get_clocks clk_dac]
set_clock_uncertainty -setup 50 [get_clocks clk_obs]
set_clock_uncertainty -setup 80 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Functional mode runs with the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with the clock gates under their own enables and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set dac [at_mean_arrival clk_dac]
set obs [at_mean_arrival clk_obs]
set fab [at_mean_arrival clk_fab]

# CHAIN INPUT
set chain_inputs [get_ports {ch_data* ch_sync}]
set_input_delay {*}$dsp -max 333 $chain_inputs
set_input_delay {*}$dsp -min 30 $chain_inputs

# PASS-THROUGH
set_input_delay {*}$dsp -max 418 [get_ports rx_in*]
set_input_delay {*}$dsp -min 30 [get_ports rx_in*]
set_output_delay {*}$dsp -max 418 [get_ports rx_out*]
set_output_delay {*}$dsp -min -30 [get_ports rx_out*]

# CONVERTER
set converter_outputs [get_ports {dac_data* dac_valid}]
set_output_delay {*}$dac -max 1500 $converter_outputs
set_output_delay {*}$dac -min -30 $converter_outputs

# OBSERVATION
set observation_inputs [get_ports {obs_data* obs_valid}]
set_input_delay {*}$obs -max 750 $observation_inputs
set_input_delay {*}$obs -min 30 $observation_inputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fab -max 1450 $ahb_inputs
set_input_delay {*}$fab -min 30 $ahb_inputs
set_output_delay {*}$fab -max 1450 $ahb_outputs
set_output_delay {*}$fab -min -30 $ahb_outputs

# SCAN
set_input_delay {*}$dsp -max 300 [get_ports scan_in*]
set_input_delay {*}$dsp -min 30 [get_ports scan_in*]
set_output_delay {*}$dsp -max 300 [get_ports scan_out*]
set_output_delay {*}$dsp -min -30 [get_ports scan_out*]

# RESETS
# Each reset pin is asserted asynchronously and released through reset synchronizers, those of its own domain and
# of the domains that it resets with it. One clk_dsp period bounds the pin to all of them; removal is not timed.
foreach pin {rst_dsp_n rst_dac_n rst_obs_n rst_fab_n} {
    set_max_delay -ignore_clock_latency 833.3 -from [get_ports $pin]
    set_false_path -hold -from [get_ports $pin]
}

# CLOCK DOMAIN CROSSINGS
# The converter FIFO's Gray write pointer enters clk_dac through two-flop synchronizers, and a word is read only
# once the pointer shows it written. One clk_dsp period keeps the pointer bits within one write of each other.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_dsp] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_dac]

# The Gray read pointer and the underflow toggle return to clk_dsp through two-flop synchronizers.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_dac] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_dsp]

# The capture trigger enters clk_obs as a toggle through a two-flop synchronizer, and the capture delay beside it
# is held from before the toggle until the capture is done.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_dsp] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_obs]

# The capture done toggle and the observation side's reset return to clk_dsp through two-flop synchronizers.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_obs] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_dsp]

# The four-phase AHB request and the fabric side's reset enter clk_dsp through two-flop synchronizers. The address
# and write data are held from before the request rises until the acknowledge returns.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]

# The acknowledge and the clk_dsp reset return to clk_fab through two-flop synchronizers, and the response is held
# while the acknowledge is high.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
