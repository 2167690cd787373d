source [file join [file dirname [info script]] .. scripts cts_prepare_gated.tcl]

# REPAIR SETTINGS
# The layout tool's own settings for the tree and for hold repair.
source $::env(REPAIR_HOOK)

# PORT AND BOUNDARY REGISTERS
# The tree clocks these registers off the mean on purpose, so that their
# hold is met by the clock and not by buffers. The launch flops of rx_out
# come later, and the capture flops of the configuration read-back earlier,
# whose next stage has ample hold slack. Each offset stays well inside the
# paths' setup slack and the 30 ps that sign-off allows a port register from
# the mean.
proc clock_offset { pattern offset } {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == CLK"]
  if { [llength $pins] == 0 } {
    error "clock offset: $pattern matches no register"
  }
  set_clock_latency $offset $pins
  puts "clock offset: [llength $pins] registers of $pattern at $offset ps"
}
clock_offset {u_passthrough/south_stage*} 22
clock_offset {u_control/u_config_master/rdata*} -15

# SLICE CLOCK PINS
# The slices launch the contributions, the read-back and their chains' ends
# into top registers and ports, which ask for the later slice clock, while
# the top's launches into the slices keep their hold slack.
set slice_pins [get_pins u_slice_*/clk]
if { [llength $slice_pins] != 4 } {
  error "clock offset: [llength $slice_pins] slice clock pins, 4 expected"
}
set_clock_latency 12 $slice_pins

