source [file join [file dirname [info script]] targets_read.tcl]

# Each hold buffer is classed by the worst hold path through its output. A path that starts or ends at a port or
# at a hardened block counts as crossing, else one that ends at a memory pin as macro, else one that ends at a
# scan input as scan.
proc boundary { pin } {
  if { [sta::Pin_is_top_level_port $pin] } {
    return 1
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr { $::env(TARGETS_BLOCKS) != "" && [string match $::env(TARGETS_BLOCKS) $master] }]
}

set buffers [get_cells $::env(TARGETS_HOLD_CELLS)]
puts "TARGET hold_cells [llength $buffers]"
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set master [get_property $buffer ref_name]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if { $ends == {} } {
    puts "TARGET hold $name $master untimed - -"
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if { [boundary $start_pin] || [boundary $end_pin] } {
    set kind crossing
  } elseif { [string match $::env(TARGETS_MACROS) [get_property [get_cells -of_objects $end_pin] ref_name]] } {
    set kind macro
  } elseif { [get_property $end_pin lib_pin_name] == "SI" } {
    set kind scan
  } else {
    set kind internal
  }
  puts "TARGET hold $name $master $kind [get_full_name $start_pin] [get_full_name $end_pin]"
}
puts "TARGET done"
