# HOLD ON THE ROUTED TILE
# The hold repair before routing times estimated wires. At D0's tile that view
# was up to 10 ps more optimistic than the routed extraction on scan links
# between clock leaves, so a link that kept the flow's margin still missed hold
# at sign-off. The routed tile is therefore extracted as sign-off extracts it,
# the ends that miss the margin are padded, and only the nets that the repair
# touched are routed again.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

proc extract_routed { spef } {
  foreach { layer ohms } $::env(ROUTED_VIA_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

extract_routed $spef
puts "routed hold: before repair, worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REPAIR_HOOK)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_MARGIN)
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTING OF THE TOUCHED NETS
# The incremental global route takes off the wires of nets whose pins moved;
# the nets of added buffers still hold their old wires, which end at the pin
# that the buffer now drives.
set added 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt -verbose 1

extract_routed $spef
puts "routed hold: $added buffers added, worst hold slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
file delete $spef
