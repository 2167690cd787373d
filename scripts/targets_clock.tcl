source [file join [file dirname [info script]] targets_read.tcl]

# Latencies are the late arrivals of the rising edge, measured from the clock pin's own arrival. Skew compares
# late arrivals alone, since the early and late derates would otherwise add their difference on the common trunk.
set port_pin [sta::get_port_pin [get_ports $::env(TARGETS_CLOCK_PORT)]]
set origin [get_property $port_pin arrival_max_rise]
set clocks [get_clocks $::env(TARGETS_CLOCKS)]

# Hardened blocks are timed as registers at their clock pins. Their own registers are counted from the
# block's own figures instead.
set sinks {}
foreach pin [all_registers -clock_pins -clock $clocks] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { $::env(TARGETS_BLOCKS) == "" || ![string match $::env(TARGETS_BLOCKS) $master] } {
    lappend sinks $pin
  }
}

# TREE PRESENT
set leaves {}
set count 0
foreach pin $sinks {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr leaves $net
  incr count
}
set widest 0
set widest_net none
dict for {net fanout} $leaves {
  if { $fanout > $widest } {
    set widest $fanout
    set widest_net $net
  }
}
puts "TARGET registers $count"
puts "TARGET widest_leaf $widest $widest_net"

# REGISTERS
set late_max -1e9
set late_min 1e9
foreach pin $sinks {
  set arrival [expr { [get_property $pin arrival_max_rise] - $origin }]
  if { $arrival > $late_max } {
    set late_max $arrival
    set latest [get_full_name $pin]
  }
  if { $arrival < $late_min } {
    set late_min $arrival
    set earliest [get_full_name $pin]
  }
}
if { $count > 0 } {
  puts [format "TARGET registers_latency %.1f %.1f %s %s" $late_min $late_max $earliest $latest]
}

# BLOCK CLOCK PINS
if { $::env(TARGETS_BLOCK_CLOCK_PINS) != "" } {
  foreach pin [get_pins $::env(TARGETS_BLOCK_CLOCK_PINS)] {
    set arrival [expr { [get_property $pin arrival_max_rise] - $origin }]
    puts [format "TARGET block_pin %s %.1f" [get_full_name $pin] $arrival]
  }
}
puts "TARGET done"
