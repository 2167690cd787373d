source [file join [file dirname [info script]] targets_read.tcl]
set_cmd_units -time ps

# OUTPUT PINS
# The setup slack at a cell's output is that of the worst path through the cell.
set table [open $::env(AREA_PINS) w]
set pins 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    puts $table "$name\t[get_property $pin lib_pin_name]\t[get_property $pin slack_max]"
    incr pins
  }
}
close $table

# ENDPOINTS
# A port stands with an empty instance.
set table [open $::env(AREA_ENDS) w]
set ends 0
foreach pin [sta::endpoints] {
  if { [sta::Pin_is_top_level_port $pin] } {
    puts $table "\t[get_full_name $pin]\t[get_property $pin slack_max]"
  } else {
    set inst [get_cells -of_objects $pin]
    puts $table "[get_full_name $inst]\t[get_property $pin lib_pin_name]\t[get_property $pin slack_max]"
  }
  incr ends
}
close $table

puts "AREA pins $pins"
puts "AREA endpoints $ends"
puts "AREA done"
