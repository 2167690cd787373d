# HOLD REPAIR
# laypnr's hold repair also keeps slack in hand at ends that already meet the
# margin. At C0's tile that padding was most of its hold buffers: port and
# boundary paths kept 40 to 70 ps of hold slack at FF behind their buffers. With
# -hold_missed_only it pads only the ends that miss the margin.
if { [info commands repair_timing_helper_kept] == {} } {
  rename repair_timing_helper repair_timing_helper_kept
  proc repair_timing_helper { args } {
    repair_timing_helper_kept {*}$args -hold_missed_only
  }
}

# CLOCK OFFSETS
# The tree builds the clock latencies that the preparation script set on
# register clock pins as skew, and then removes them.
if { [info exists ::env(CTS_ARGS)] && [lsearch -exact $::env(CTS_ARGS) -latency_as_skew] < 0 } {
  append ::env(CTS_ARGS) " -latency_as_skew"
}
