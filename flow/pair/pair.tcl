set platform $::env(PLATFORM_DIR)
set out $::env(PAIR_OUT)
set stage $::env(PAIR_STAGE)
set_thread_count $::env(PAIR_THREADS)
source $::env(PAIR_PLAN)

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PAIR_TILE_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $::env(PAIR_TILE_LIB)
read_verilog $::env(PAIR_NETLIST)
link_design dpd_pair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster dpd_tile]
set tile_width [expr { [$tile_master getWidth] / double($dbu) }]
set tile_height [expr { [$tile_master getHeight] / double($dbu) }]

# FLOORPLAN
# The plan puts the south tile's origin a margin in from the die's corner,
# and the north tile's at its pitch above. The core stops short of the die
# edge, so that no strap stands in front of a pair pin.
set core_space 2.16
set tile_x $pair_margin
set south_y $pair_south_y
set north_y [expr { $south_y + $pair_pitch }]
set die_width [expr { $tile_width + 2 * $pair_margin }]
set die_height [expr { $north_y + $tile_height + $pair_margin }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr { $die_width - $core_space }] [expr { $die_height - $core_space }]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_south -location [list $tile_x $south_y] -orientation $pair_south_orient -exact
place_macro -macro_name u_north -location [list $tile_x $north_y] -orientation R0 -exact
foreach name {u_south u_north} {
  [$block findInst $name] setPlacementStatus FIRM
}

set channel_bottom [expr { $south_y + $tile_height }]
set channel_top $north_y
puts "pair: die $die_width x $die_height um, tiles at x $tile_x, y $south_y ($pair_south_orient) and $north_y (R0)"
puts "pair: pitch $pair_pitch um, channel [format %.3f [expr { $channel_top - $channel_bottom }]] um"

# The picture's window: the channel, 12 um of each tile and the die's width.
set window [open $out/channel_window.txt w]
puts $window [format "0 %.3f %.3f %.3f" [expr { $channel_bottom - 12 }] $die_width [expr { $channel_top + 12 }]]
close $window

# PAIR PINS
# Every tile pin on an outer edge gets its pair pin straight across on the
# die edge, on the same layer. Pins on the edges that face the channel turn
# in it and leave at the nearer end of the channel, on M4, the channel's
# lower half taking the south tile's and the upper half the north tile's.
proc pin_centre { inst pin } {
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc tile_edge { inst x y } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distances [list \
    west [expr { abs($x - [$box xMin] / double($dbu)) }] \
    east [expr { abs([$box xMax] / double($dbu) - $x) }] \
    south [expr { abs($y - [$box yMin] / double($dbu)) }] \
    north [expr { abs([$box yMax] / double($dbu) - $y) }]]
  set best west
  foreach {edge distance} $distances {
    if { $distance < [dict get $distances $best] } {
      set best $edge
    }
  }
  return $best
}

set stand_ins {}
set channel_pins {west {} east {}}
set table [open $::env(PAIR_TABLE)]
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign $line tile pin direction layer cell port
  set inst [$block findInst $tile]
  lassign [pin_centre $inst $pin] x y
  set edge [tile_edge $inst $x $y]
  lappend stand_ins [list $cell $tile $edge $x $y]
  set facing [expr { ($tile == "u_north" && $edge == "south") || ($tile == "u_south" && $edge == "north") }]
  if { $facing } {
    set end [expr { $x < $die_width / 2.0 ? "west" : "east" }]
    dict lappend channel_pins $end [list $port $tile $x]
    continue
  }
  switch $edge {
    north { place_pin -pin_name $port -layer $layer -location [list $x $die_height] -force_to_die_boundary }
    south { place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary }
    east { place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary }
    west { place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary }
  }
}
close $table

# Each half of the channel takes its tile's pins at even steps on every
# other M4 track, the pin whose wire turns nearest the end of the channel
# nearest the tile.
set channel_middle [expr { ($channel_bottom + $channel_top) / 2.0 }]
set channel_step 0.096
foreach end {west east} {
  set x [expr { $end == "west" ? 0 : $die_width }]
  foreach tile {u_south u_north} {
    set pins [lsearch -all -inline -index 1 [dict get $channel_pins $end] $tile]
    set pins [lsort -real -index 2 {*}[expr { $end == "east" ? "-decreasing" : "" }] $pins]
    set y [expr { $channel_middle + ($tile == "u_north" ? 1 : -1) * ([llength $pins] + 1) * $channel_step }]
    foreach entry $pins {
      place_pin -pin_name [lindex $entry 0] -layer M4 -location [list $x $y] -force_to_die_boundary
      set y [expr { $y + ($tile == "u_north" ? -1 : 1) * $channel_step }]
    }
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" && [[$bterm getNet] getSigType] == "SIGNAL" } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  error "pair pins: [llength $unplaced] have no place, such as [lrange $unplaced 0 3]"
}

write_def $out/floorplan.def
if { $stage == "floorplan" } {
  exit
}

# SUPPLY
# Rails for the stand-in cells, and straps that continue the tiles' own:
# M5 and M7 at the tiles' x, M6 beside each tile at that tile's y. M8 and
# M9 are the chip's. No strap comes within the halo of a tile, which leaves
# the tile pins' wires room to leave on their own layer.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The offset of a strap pattern counts from the core's corner to the first
# strap's centre, as in the tile's grid, whose core starts 2.16 um inside.
proc strap_offset { tile_origin tile_centre core_start pitch } {
  set offset [expr { fmod($tile_origin + $tile_centre - $core_start, $pitch) }]
  return [format %.3f [expr { $offset < 0 ? $offset + $pitch : $offset }]]
}
set m5_offset [strap_offset $tile_x [expr { 2.16 + 1.08 }] $core_space 2.16]
set m7_offset [strap_offset $tile_x [expr { 2.16 + 2.0 }] $core_space 5.4]

# The pitch is no multiple of 5.4 um, so M6 is laid in two bands that meet
# at the middle of the channel: the south tile's y below, the north tile's
# above. The south band ends a strap spacing short of the north band's
# first strap. A south tile in MX has its VDD strap below its VSS strap,
# so its band starts with VDD.
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_first [expr { 2.16 + 0.513 }]
set m6_set [expr { 2 * $m6_width + $m6_spacing }]
if { $pair_south_orient == "MX" } {
  set south_first [expr { $south_y + $tile_height - $m6_first - $m6_width - $m6_spacing }]
  set south_starts POWER
} else {
  set south_first [expr { $south_y + $m6_first }]
  set south_starts GROUND
}
set south_m6_offset [strap_offset $south_first 0 $core_space $m6_pitch]
set north_start [expr { $channel_middle + $m6_width / 2 }]
set north_m6_offset [format %.3f [expr { $north_start - $core_space \
  + [strap_offset $north_y $m6_first $north_start $m6_pitch] }]]
set south_m6_sets [expr { int(floor(($north_m6_offset - $m6_spacing - $south_m6_offset - $m6_set) / $m6_pitch + 1e-9)) + 1 }]
puts [format "pair: M6 at the south tile's y from %.3f um (%d sets, %s first), at the north tile's from %.3f um" \
  [expr { $core_space + $south_m6_offset }] $south_m6_sets $south_starts [expr { $core_space + $north_m6_offset }]]

define_pdn_grid -name pair -voltage_domains CORE -pins M7
add_pdn_stripe -grid pair -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pair -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pair -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset $m5_offset
add_pdn_stripe -grid pair -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $south_m6_offset \
  -starts_with $south_starts -number_of_straps $south_m6_sets
add_pdn_stripe -grid pair -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $north_m6_offset
add_pdn_stripe -grid pair -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $m7_offset
add_pdn_connect -grid pair -layers {M1 M2}
add_pdn_connect -grid pair -layers {M2 M5}
add_pdn_connect -grid pair -layers {M5 M6}
add_pdn_connect -grid pair -layers {M6 M7} -cut_pitch 0.078

# The halo is blocked on the strap layers while the grid is built, and
# freed for signals after.
set halo_blockages {}
foreach name {u_south u_north} {
  set box [[$block findInst $name] getBBox]
  set margin [expr { round($halo * $dbu) }]
  foreach layer {M5 M6 M7} {
    lappend halo_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
pdngen
foreach blockage $halo_blockages {
  odb::dbObstruction_destroy $blockage
}

# STAND-IN CELLS
# Each driver and receiver stands across from its tile pin, a few rows
# out from the halo, every other one a row further, and is then legalized.
set row_height 0.27
set placed 0
foreach entry $stand_ins {
  lassign $entry cell tile edge x y
  set inst [$block findInst $cell]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set box [[$block findInst $tile] getBBox]
  set depth [expr { $halo + $row_height * (2 + 3 * ([incr placed] % 2)) }]
  switch $edge {
    north { set location [list [expr { $x - $width / 2 }] [expr { [$box yMax] / double($dbu) + $depth }]] }
    south { set location [list [expr { $x - $width / 2 }] [expr { [$box yMin] / double($dbu) - $depth - $row_height }]] }
    east { set location [list [expr { [$box xMax] / double($dbu) + $depth }] [expr { $y - $row_height / 2 }]] }
    west { set location [list [expr { [$box xMin] / double($dbu) - $depth - $width }] [expr { $y - $row_height / 2 }]] }
  }
  $inst setLocation [expr { round([lindex $location 0] * $dbu) }] [expr { round([lindex $location 1] * $dbu) }]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
write_def $out/placed.def

# GLOBAL ROUTE
# The tiles are obstructions on every layer, so the pair routes on M2 to M7
# outside them.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_def $out/global.def
if { $stage == "global" } {
  exit
}

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -verbose 1

# A known fault for the result checks, an edit of the routed database.
if { [info exists ::env(PAIR_FAULT)] && $::env(PAIR_FAULT) != "" } {
  source $::env(PAIR_FAULT)
}

# SUPPLY CHECK
# The tiles' own supply pins stay open, since the chip's mesh reaches
# them on M9: the check lists them with any cell that has no way to the
# grid's M7 pins.
foreach net {VDD VSS} {
  file delete $out/supply_$net.rpt
  set failed [catch { check_power_grid -net $net -error_file $out/supply_$net.rpt }]
  puts "pair supply: $net [expr { $failed ? "has unconnected parts" : "connected" }]"
}
write_def $out/routed.def
