suppress_message STA 1212
set level $::env(HANDOFF_LEVEL)
set out [open $::env(HANDOFF_OUT) w]

if { $::env(HANDOFF_PART) eq "views" } {
  # LEF ABSTRACT
  read_lef $::env(HANDOFF_TECH_LEF)
  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $level]
  if { $master eq "NULL" } {
    error "read-back: the LEF defines no macro $level"
  }
  puts $out "dbu\t[[[ord::get_db] getTech] getDbUnitsPerMicron]"
  puts $out "size\t[$master getWidth]\t[$master getHeight]\t[$master getType]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $out [join [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  }

  # LIBERTY, ONE FILE A CORNER
  # The library's name tells the mode (none for the functional views) and the corner.
  set tag $::env(HANDOFF_LIB_TAG)
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(HANDOFF_LIB_$corner)
    set cell [get_lib_cells -quiet ${level}${tag}_$corner/$level]
    if { [llength $cell] != 1 } {
      error "read-back: $::env(HANDOFF_LIB_$corner) has no cell ${level}${tag}_$corner/$level"
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      puts $out [join [list libpin ${tag}_$corner [get_name $pin] [get_property $pin direction]] "\t"]
    }
  }
} else {
  # NETLIST
  read_lef $::env(HANDOFF_TECH_LEF)
  foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_CELL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
  foreach port [get_ports *] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction]] "\t"]
  }

  # PARASITICS
  # Only a driver whose net has a load must be annotated.
  if { [info exists ::env(HANDOFF_SPEF)] } {
    read_spef $::env(HANDOFF_SPEF)
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set kind ""
    foreach line [split $report "\n"] {
      set line [string trim $line]
      if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial] } {
        set kind [expr { $partial eq "" ? "unannotated" : "partial" }]
        puts $out [join [list found $kind $count] "\t"]
        continue
      }
      if { $line eq "" } {
        continue
      }
      set pin [get_pins -quiet $line]
      if { [llength $pin] == 0 } {
        set pin [get_ports -quiet $line]
      }
      if { $kind eq "" || [llength $pin] != 1 } {
        puts $out [join [list unread $line] "\t"]
        continue
      }
      # A driver alone on its net (an unused full-adder carry) reads back with the net NULL.
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
      if { [llength $net] == 1 && $net ne "NULL" } {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      puts $out [join [list $kind $line $loads] "\t"]
    }
    puts $out "spef\tread"
  }

  # CONSTRAINTS
  foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
  }
  puts $out "clocks\t[llength [all_clocks]]"
  set scan_en [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
  puts $out "scan_en\t[expr { $scan_en in {0 1} ? $scan_en : "free" }]"

  # SRAMS AT THE PORTS
  # The memories have typical views only, so a port path through one would
  # put a typical arc into every corner's model.
  set rams [get_cells -quiet -filter "ref_name =~ fake*"]
  if { [llength $rams] > 0 } {
    set into [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $rams -filter "direction == input"] \
      -group_path_count 1000 -endpoint_path_count 1]
    set out_of [find_timing_paths -through [get_pins -of_objects $rams -filter "direction == output"] \
      -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1]
    puts $out [join [list rams [llength $rams] [llength $into] [llength $out_of]] "\t"]
  }
}
close $out
puts "read-back: $::env(HANDOFF_PART) done"
