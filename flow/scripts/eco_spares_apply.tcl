source $::env(SCRIPTS_DIR)/load.tcl

# BASE LAYOUT
# The routed tile of revision B0 is read from its own results folder and never
# written there. No cell is added, removed, moved or resized: the change takes
# spare cells, and only wires and vias change.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
puts "eco: $cell_count instances in the base"

global_route -start_incremental

# EDITS
set taken {}
set touched [dict create]

proc touch { net } {
  dict set ::touched [$net getName] $net
}

proc odb_name { name } {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [odb_name $name]]
  if { $inst eq "NULL" } {
    set inst [$::block findInst $name]
  }
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [$::block findNet [odb_name $name]]
  }
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc spare_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::block $name
}

# A spare is taken off its ties: every input that a tie cell drives is freed
# for the change's nets.
proc spare_take { name } {
  set inst [find_inst $name]
  if { ![string match spare_* [$inst getName]] } {
    error "eco: $name is no spare"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [string match spare_*_one [$net getName]] || [string match spare_*_zero [$net getName]] } {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
  lappend ::taken $inst
}

proc spare_connect { inst_name pin net_name } {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  if { $iterm eq "NULL" || [$iterm getNet] ne "NULL" } {
    error "eco: pin $inst_name/$pin is missing or connected"
  }
  $iterm connect $net
  touch $net
}

proc eco_disconnect { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

source $::env(ECO_EDITS)
puts "eco: [llength $taken] spares taken"
global_connect

# HOLD ON THE NEW REGISTERS
# A new register whose input misses hold at the fast corner takes a free spare
# buffer of its own nearest to it, ahead of its D pin, and again while it
# misses. Buffers never resize; only the choice of spares adds delay.
estimate_parasitics -placement
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) }]
proc free_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match spare_* [$inst getName]] && [string match BUFx* [[$inst getMaster] getName]] &&
         [lsearch -exact $::taken $inst] < 0 } {
      lappend found $inst
    }
  }
  return $found
}

proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

set buffers_added 0
set hold_report [open $::env(ECO_REPORTS)/eco_hold.txt w]
for { set round 0 } { $round < 4 } { incr round } {
  set missed 0
  foreach inst $taken {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/D]
    set slack [get_property $pin slack_min]
    puts $hold_report "round $round [$inst getName]/D hold slack $slack"
    if { $slack eq "INF" || $slack >= $hold_margin } {
      continue
    }
    incr missed
    set best {}
    foreach buffer [free_buffers] {
      set length [distance $buffer $inst]
      if { $best eq {} || $length < [lindex $best 0] } {
        set best [list $length $buffer]
      }
    }
    if { $best eq {} } {
      error "eco: no free spare buffer for the hold of [$inst getName]"
    }
    set buffer [lindex $best 1]
    spare_take [$buffer getName]
    set data [$inst findITerm D]
    set net [$data getNet]
    touch $net
    $data disconnect
    [$buffer findITerm A] connect $net
    set delayed [spare_net eco2_hold_[incr buffers_added]]
    [$buffer findITerm Y] connect $delayed
    $data connect $delayed
    touch $delayed
    puts $hold_report "round $round [$inst getName]/D takes [$buffer getName] ([lindex $best 0] dbu away)"
  }
  if { $missed == 0 } {
    break
  }
  estimate_parasitics -placement
}
close $hold_report
puts "eco: $buffers_added spare buffers ahead of new registers for hold"

# ROUTING
# The touched nets lose their wires and are routed again, globally and then in
# detail; the router keeps the other wires where they are clean. No antenna
# diode is added, since that would add a cell.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
set rerouted [open $::env(ECO_REPORTS)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $rerouted $name
}
close $rerouted
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.txt

# SPARES TAKEN
foreach inst $taken {
  $inst setDoNotTouch 1
}
set listing [open $::env(ECO_REPORTS)/eco_cells.txt w]
foreach inst $taken {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $listing
if { [llength [$block getInsts]] != $cell_count } {
  error "eco: the change added or removed cells"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
