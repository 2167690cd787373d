source [file join [file dirname [info script]] targets_read.tcl]

# PIN KINDS
proc pin_kind { pin } {
  if { [sta::Pin_is_top_level_port $pin] } {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if { $::env(TARGETS_BLOCKS) != "" && [string match $::env(TARGETS_BLOCKS) $master] } {
    return block
  }
  if { [string match $::env(TARGETS_MACROS) $master] } {
    return macro
  }
  if { [string match $::env(TARGETS_LOCKUPS) [get_full_name $cell]] } {
    return lockup
  }
  if { [get_property $pin direction] == "input" && [get_property $pin lib_pin_name] == "SI" } {
    return scan_input
  }
  return register
}

proc clock_name { clock } {
  if { $clock == "" } {
    return none
  }
  return [get_name $clock]
}

# A clock generated at a clock gate's output belongs to the domain of the clock at the gate's input, so a path
# from clk_dsp into a gated group is not a crossing although its capture clock has another name.
proc clock_domain { clock } {
  for { set depth 0 } { [get_property $clock is_generated] } { incr depth } {
    if { $depth > 8 } {
      error "clock [get_name $clock] is generated from more than eight levels"
    }
    set masters {}
    foreach source [get_property $clock sources] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
        foreach other [get_property $pin clocks] {
          if { [get_name $other] ne [get_name $clock] } {
            lappend masters [get_name $other]
          }
        }
      }
    }
    set masters [lsort -unique $masters]
    if { [llength $masters] != 1 } {
      error "clock [get_name $clock] has the masters {$masters} at its source cell, one was expected"
    }
    set clock [get_clocks [lindex $masters 0]]
  }
  return [get_name $clock]
}

foreach clock [all_clocks] {
  puts "TARGET domain [get_name $clock] [clock_domain $clock]"
}

# Clocks of the register that a pin belongs to, for buffers that no path of the mode reaches
proc register_clocks { pin } {
  if { [sta::Pin_is_top_level_port $pin] } {
    return port
  }
  set names {}
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    foreach clock [get_property $other clocks] {
      lappend names [get_name $clock]
    }
  }
  if { $names == {} } {
    return none
  }
  return [join [lsort -unique $names] ,]
}

# PATHS THROUGH EACH BUFFER
# Every group can hold every endpoint once, so no query is cut short.
set limit [sta::endpoint_count]
set buffers [get_cells $::env(TARGETS_HOLD_CELLS)]
puts "TARGET hold_cells [llength $buffers]"

foreach buffer $buffers {
  set name [get_full_name $buffer]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set output [get_pins -of_objects $buffer -filter "direction == output"]

  # The worst path to each endpoint hides the other startpoints of that endpoint, so each startpoint of the
  # buffer's fan-in is asked for on its own, one path to each endpoint. A startpoint with two clocks would hide one
  # of them in the same way. The query names the fan-out endpoints, since it is far slower when it visits all.
  set ends [get_fanout -from $output -endpoints_only -flat -trace_arcs enabled]
  set starts {}
  if { [llength $ends] > 0 } {
    set starts [get_fanin -to $input -startpoints_only -flat -trace_arcs enabled]
  }
  set found [dict create]
  foreach start $starts {
    if { ![sta::Pin_is_top_level_port $start] && [llength [get_property $start clocks]] > 1 } {
      error "startpoint [get_full_name $start] of $name carries [llength [get_property $start clocks]] clocks"
    }
    foreach path [find_timing_paths -from $start -through $output -to $ends -path_delay min \
      -group_path_count $limit -endpoint_path_count 1] {
      set start_pin [get_property $path startpoint]
      set end_pin [get_property $path endpoint]
      set launch [clock_name [get_property $path startpoint_clock]]
      set capture [clock_name [get_property $path endpoint_clock]]
      set key [list [get_full_name $start_pin] [get_full_name $end_pin] $launch $capture]
      if { ![dict exists $found $key] } {
        dict set found $key [list [pin_kind $start_pin] [pin_kind $end_pin]]
      }
    }
  }

  puts "TARGET hold $name [get_property $buffer ref_name] [dict size $found]"
  dict for {key kinds} $found {
    lassign $key start end launch capture
    puts "TARGET path $name [lindex $kinds 0] [lindex $kinds 1] $launch $capture $start $end"
  }

  # UNTIMED
  if { [dict size $found] == 0 } {
    foreach start $starts {
      foreach end $ends {
        puts "TARGET untimed $name [register_clocks $start] [register_clocks $end] [get_full_name $start]\
          [get_full_name $end]"
      }
    }
  }
}
puts "TARGET done"
