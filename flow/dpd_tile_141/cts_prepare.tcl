source [file join [file dirname [info script]] .. scripts cts_prepare.tcl]

# SLICE CLOCK PINS
# The slices launch the contributions, the read-back and their chains' ends
# into top registers and ports, which ask for the later slice clock, while
# the top's launches into the slices keep their hold slack.
set slice_pins [get_pins u_slice_*/clk]
if { [llength $slice_pins] != 4 } {
  error "clock offset: [llength $slice_pins] slice clock pins, 4 expected"
}
set_clock_latency 12 $slice_pins
