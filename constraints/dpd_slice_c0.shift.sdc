# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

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
set_input_delay {*}$slice -max 582 [get_ports env_in*]
set_input_delay {*}$slice -min 30 [get_ports env_in*]
set_output_delay {*}$slice -max 582 [get_ports env_out*]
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
set_input_delay {*}$slice -max 3200 [get_ports scan_in*]
set_input_delay {*}$slice -min 30 [get_ports scan_in*]
set_output_delay {*}$slice -max 3200 [get_ports scan_out*]
set_output_delay {*}$slice -min -30 [get_ports scan_out*]
