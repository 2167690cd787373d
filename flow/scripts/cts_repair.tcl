source [file join [file dirname [info script]] clock_report.tcl]

# MEMORY CLOCK PINS
# Each memory clock pin gets a buffer of its own beside it, of the same cell as
# the nearest leaf buffer of its clock and driven from the same net, so that it
# is clocked with the registers. A leaf net belongs to the clock if a chain of
# buffers and an even number of inverters leads back to the net that the pin
# was taken from.
proc clock_source_net { net } {
  set inversions 0
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list $net $inversions]
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|INV|HB)} [$master getName] -> kind] } {
      return [list $net $inversions]
    }
    if { $kind == "INV" } {
      incr inversions
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return [list $net $inversions]
    }
    set net $input
  }
  error "clock net [$net getName]: no source within 40 cells"
}

set block [ord::get_db_block]
set leaf_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    dict set leaf_nets [[$iterm getNet] getName] 1
  }
}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name source_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach name [dict keys $leaf_nets] {
    set net [$block findNet $name]
    lassign [clock_source_net $net] source inversions
    if { [$source getName] != $source_name || $inversions % 2 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "memory clock: no leaf net of $source_name for $inst_name/$pin_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent NULL
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if { [$leaf_iterm isInputSignal] && [$leaf_iterm getNet] != "NULL" } {
      set parent [$leaf_iterm getNet]
    }
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_memory_*]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $parent
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr { $x + 2 * [$block getDbUnitsPerMicron] }] $y
  $buffer setPlacementStatus PLACED
  puts "memory clock: $inst_name/$pin_name on [$buffer getName] from [$parent getName], beside [$leaf_buffer getName]"
}
global_connect
detailed_placement

# PORT BUDGETS AND REPAIR
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SCAN_FREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_1_cts_built

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 4_1_cts_repaired
