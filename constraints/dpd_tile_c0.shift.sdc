# CLOCKS
# The test controller drives every clock pin from its one shift clock, so all four are timed together.
foreach clock {clk_dsp clk_dac clk_obs clk_fab} {
    create_clock -name $clock -period 10000 [get_ports $clock]
}

# The slice clocks stay defined on the clock gate outputs, which the test enable holds open in this mode.
foreach slice {0 1 2 3} {
    create_generated_clock -name clk_sl$slice -source [get_ports clk_dsp] -divide_by 1 -combinational \
        [get_pins u_slice_clock_gate_$slice/u_icg/GCLK]
}

# CLOCK GATES
# The test enable held at 1 below leaves each u_gate_* clock gate only its falling arc, so the registers and macros
# behind it would go untimed. Every such gate gets a clock on its output, mastered by the clock at its clock pin.
set gate_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    if {[string match *u_gate_*/u_icg [get_full_name $cell]]} { lappend gate_cells $cell }
}
if {![llength $gate_cells]} {
    error "no clock gate u_gate_*/u_icg found: the gated registers would go untimed in shift mode"
}

# A gate behind another gate sees the first one's clock only once that is defined, so the masters are read again
# until none changes.
set gate_masters {}
for {set pass 0} {1} {incr pass} {
    set changed {}
    foreach cell $gate_cells {
        set name [regsub {/u_icg$} [get_full_name $cell] ""]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} { error "[llength $clocks] clocks reach $name/u_icg/CLK, one was expected" }
        if {![dict exists $gate_masters $name] || [dict get $gate_masters $name] ne [get_name $clocks]} {
            dict set changed $name [list $cell $clock_pin [get_name $clocks]]
        }
    }
    if {![dict size $changed]} break
    if {$pass == 4} { error "the masters of [dict keys $changed] still change after four passes" }
    dict for {name gate} $changed {
        lassign $gate cell clock_pin master
        dict set gate_masters $name $master
        # Clock on an inner pin: the test enable's case analysis passes no rising edge through the gate.
        create_generated_clock -name $name -source $clock_pin -master_clock $master -divide_by 1 -combinational \
            [get_pins -of_objects $cell -filter "direction == output"]
    }
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Shift mode holds every scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode forces every clock gate open through its test enable and bypasses the reset synchronizers to their pins.
set_case_analysis 1 [get_ports scan_mode]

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
set_input_delay {*}$dsp -max 355 $chain_inputs
set_input_delay {*}$dsp -min 30 $chain_inputs

# PASS-THROUGH
set_input_delay {*}$dsp -max 445 [get_ports rx_in*]
set_input_delay {*}$dsp -min 30 [get_ports rx_in*]
set_output_delay {*}$dsp -max 445 [get_ports rx_out*]
set_output_delay {*}$dsp -min -30 [get_ports rx_out*]

# CONVERTER
set converter_outputs [get_ports {dac_data* dac_valid}]
set_output_delay {*}$dac -max 1600 $converter_outputs
set_output_delay {*}$dac -min -30 $converter_outputs

# OBSERVATION
set observation_inputs [get_ports {obs_data* obs_valid}]
set_input_delay {*}$obs -max 800 $observation_inputs
set_input_delay {*}$obs -min 30 $observation_inputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fab -max 1450 $ahb_inputs
set_input_delay {*}$fab -min 30 $ahb_inputs
set_output_delay {*}$fab -max 1450 $ahb_outputs
set_output_delay {*}$fab -min -30 $ahb_outputs

# SCAN
set_input_delay {*}$dsp -max 3000 [get_ports scan_in*]
set_input_delay {*}$dsp -min 30 [get_ports scan_in*]
set_output_delay {*}$dsp -max 3000 [get_ports scan_out*]
set_output_delay {*}$dsp -min -30 [get_ports scan_out*]

# RESETS
# The reset synchronizers are bypassed, so each reset pin reaches every register of its domain directly. The test
# controller holds the resets inactive while it shifts, and half a shift period bounds them; removal is not timed.
foreach pin {rst_dsp_n rst_dac_n rst_obs_n rst_fab_n} {
    set_max_delay -ignore_clock_latency 5000 -from [get_ports $pin]
    set_false_path -hold -from [get_ports $pin]
}
