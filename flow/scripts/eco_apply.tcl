source $::env(SCRIPTS_DIR)/load.tcl

# BASE LAYOUT
# The routed tile of the release is read from its own results folder and never written there.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] instances in the base"

global_route -start_incremental

# EDITS
# The derived edits create the new registers and gates, rewire the changed
# register inputs and remove the gates that no longer drive anything. Every net
# they touch is routed again.
set new_insts {}
set new_flops {}
set removed {}
set touched [dict create]

proc touch { net } {
  dict set ::touched [$net getName] $net
}

# The base holds netlist names with the hierarchy divider and bus brackets
# escaped, and a new register is named the same way.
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
    error "eco: no net $name"
  }
  return $net
}

proc eco_register { name master_name } {
  set master [$::db findMaster $master_name]
  set name [odb_name $name]
  if { $master eq "NULL" || [$::block findInst $name] ne "NULL" } {
    error "eco: cannot create register $name ($master_name)"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  lappend ::new_flops $inst
}

proc eco_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" || [$::block findInst $name] ne "NULL" } {
    error "eco: cannot create gate $name ($master_name)"
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect { inst_name pin net_name } {
  set iterm [[find_inst $inst_name] findITerm $pin]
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

proc eco_remove { inst_name } {
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      touch $net
    }
  }
  lappend ::removed $inst_name
  odb::dbInst_destroy $inst
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_insts] new instances, [llength $new_flops] of them registers, [llength $removed] removed"
set base_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $new_insts $inst] < 0 } {
    lappend base_insts $inst
  }
}

# Nets left without a driver or a load by the removals go too.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# TARGET PLACES
# Each new cell starts at the mean of the drivers of its inputs and the loads
# of its outputs, new cells included once they have a place, and the detailed
# placer then takes the nearest free sites. Base cells are locked, so none of
# them moves.
proc pin_mean { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set others [$net getFirstOutput]
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { $found } {
          lappend points [list $x $y]
        }
      }
    } else {
      set others [lmap other [$net getITerms] { expr { [$other isInputSignal] ? $other : [continue] } }]
    }
    foreach other $others {
      if { $other eq "NULL" || ![[$other getInst] isPlaced] } {
        continue
      }
      lassign [$other getAvgXY] found x y
      if { $found } {
        lappend points [list $x $y]
      }
    }
  }
  if { [llength $points] == 0 } {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $new_insts {
    set mean [pin_mean $inst]
    if { $mean eq {} } {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr { [lindex $mean 0] - [$master getWidth] / 2 }] \
      [expr { [lindex $mean 1] - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if { ![$inst isPlaced] } {
    error "eco: no place found for [$inst getName]"
  }
}

# CLOCK
# A new register joins the leaf net of the nearest base register on the same
# clk_dsp branch, so it is an added sink of the built tree.
proc clock_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|CKINV|INV|HB)} [$master getName]] } {
      return ""
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        break
      }
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

set clock_sinks {}
foreach inst $base_insts {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDF} $master_name] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net ne "NULL" } {
      lappend clock_sinks $inst $clock_net
    }
  }
}
set root_of [dict create]
foreach flop $new_flops {
  set best {}
  foreach {inst clock_net} $clock_sinks {
    set name [$clock_net getName]
    if { ![dict exists $root_of $name] } {
      dict set root_of $name [clock_root $clock_net]
    }
    if { [dict get $root_of $name] ne "clk_dsp" } {
      continue
    }
    set length [distance $flop $inst]
    if { $best eq {} || $length < [lindex $best 0] } {
      set best [list $length $inst $clock_net]
    }
  }
  if { $best eq {} } {
    error "eco: no clk_dsp leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect [lindex $best 2]
  touch [lindex $best 2]
  puts "eco: [$flop getName] clocked by [[lindex $best 2] getName], as [[lindex $best 1] getName]"
}

# SCAN
# The new registers go into one top chain at one point: ahead of the chain
# flop nearest to them whose scan input comes from another clk_dsp flop, so
# no lockup latch is needed. SDFH has only QN, so the chain inverts once more
# for each new flop.
proc scan_source { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^SDF} $master_name] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} $master_name] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr { $sum_x / [llength $new_flops] }]
set center_y [expr { $sum_y / [llength $new_flops] }]
set best {}
foreach {inst clock_net} $clock_sinks {
  if { [dict get $root_of [$clock_net getName]] ne "clk_dsp" } {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if { $scan_net eq "NULL" } {
    continue
  }
  set source [scan_source $scan_net]
  if { $source eq "NULL" } {
    continue
  }
  set source_clock [[$source findITerm CLK] getNet]
  if { $source_clock eq "NULL" || ![dict exists $root_of [$source_clock getName]] ||
       [dict get $root_of [$source_clock getName]] ne "clk_dsp" } {
    continue
  }
  lassign [$inst getLocation] x y
  set length [expr { abs($x - $center_x) + abs($y - $center_y) }]
  if { $best eq {} || $length < [lindex $best 0] } {
    set best [list $length $inst $source $scan_net]
  }
}
if { $best eq {} } {
  error "eco: no chain point for the new registers"
}
lassign $best length chain_flop chain_source scan_net

# Order the new flops by walking from the chain source to the nearest next one.
set order {}
set left $new_flops
set at $chain_source
while { [llength $left] } {
  set next [lindex $left 0]
  foreach flop $left {
    if { [distance $at $flop] < [distance $at $next] } {
      set next $flop
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set at $next
}

set scan_enable [[$chain_flop findITerm SE] getNet]
[$chain_flop findITerm SI] disconnect
set previous $scan_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  touch $previous
  set previous [[$flop findITerm QN] getNet]
  if { $previous eq "NULL" } {
    error "eco: [$flop getName] drives nothing"
  }
}
[$chain_flop findITerm SI] connect $previous
touch $previous
touch $scan_enable
set names [lmap flop $order { $flop getName }]
puts "eco: chain point ahead of [$chain_flop getName], after [$chain_source getName]: [join $names {, }]"
set stitch [open $::env(ECO_REPORTS)/eco_stitch.txt w]
puts $stitch "chain_flop [$chain_flop getName]"
puts $stitch "chain_source [$chain_source getName]"
puts $stitch "inserted [llength $order]"
foreach name $names {
  puts $stitch "flop $name"
}
close $stitch

global_connect

# PLACEMENT
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fill_count
  }
}
remove_fillers
foreach inst $base_insts {
  if { [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst $base_insts {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
puts "eco: $fill_count fill cells taken out"

# TIMING REPAIR
# Only the new cells and the nets that the ECO touched may change: every base
# instance and every other net is held. A base net that the new logic taps may
# get buffers, so that its added branch is kept off the base paths. The repair
# keeps to the cells that the flow's own stages may use.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
foreach inst $base_insts {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] } {
    $net setDoNotTouch 1
  }
}
report_checks -through [get_nets eco1_*] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_nets eco1_*] -path_delay min -format full_clock_expanded -digits 1
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $base_insts {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { ![dict exists $statuses [$inst getName]] && [lsearch -exact $new_insts $inst] < 0 } {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        touch [$iterm getNet]
      }
    }
  }
}
puts "eco: timing repair added [expr { [llength [$block getInsts]] - $before }] cells"
foreach inst $base_insts {
  if { [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst $base_insts {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
global_connect

# ROUTING
# The touched nets lose their wires and are routed again, globally and then in
# detail. The router keeps the other wires where they are clean.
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
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# NEW CELLS
set listing [open $::env(ECO_REPORTS)/eco_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $listing
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
