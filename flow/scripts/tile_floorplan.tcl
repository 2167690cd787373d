source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]

proc instances_of { pattern master } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# SLICES
# One row, S0 west to S3 east, all in R0, at the origins of the floorplan sizes.
set slices [instances_of *u_slice_* dpd_slice]
if { [llength $slices] != 4 } {
  error "tile floorplan: [llength $slices] slices found, four expected"
}
foreach inst $slices {x y} $::env(SLICE_ORIGINS) {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
set first [[lindex $slices 0] getBBox]
set row_bottom [expr { [$first yMin] / double($dbu) }]
set row_top [expr { [$first yMax] / double($dbu) }]

# CAPTURE MACROS
# One column in the middle of the east column, centred on the slice row: the
# two transmit-capture RAMs below, the observation register files above them
# in back-to-back pairs, so that each pair faces logic on both sides.
set column_x $::env(CAPTURE_COLUMN_X)
set transmit [instances_of *tx_capture* fakeram_256x64]
set files [instances_of *obs_capture* fakeregfile_128x64]
if { [llength $transmit] != 2 || [llength $files] != 4 } {
  error "tile floorplan: [llength $transmit] transmit and [llength $files] observation macros, 2 and 4 expected"
}
set ram_height [expr { [[[lindex $transmit 0] getMaster] getHeight] / double($dbu) }]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
# Stacked or back to back, the macros' obstructions would stand closer than the
# spacing rule of wide metal, so a halo is left between them in y and 0.1 um
# in x.
set file_width [expr { ceil(([[[lindex $files 0] getMaster] getWidth] + 0.1 * $dbu) / double($site)) * $site / $dbu }]
set file_height [expr { [[[lindex $files 0] getMaster] getHeight] / double($dbu) }]
set gap $::env(MACRO_ROWS_HALO_Y)
set stack [expr { 2 * $ram_height + 2 * $file_height + 3 * $gap }]

# The register files' pins are stubs 24 nm wide at the macro edge, 24 nm from
# the supply bars on M4. A wire into a pin ends on the x grid of M4, so the
# column moves east by whole sites until a grid line falls on the pins of both
# edges; otherwise every wire end breaks the spacing to the supply bars.
set file_master [[lindex $files 0] getMaster]
set pin_width 0
foreach mterm [$file_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set pin_width [[$mterm getBBox] dx]
    break
  }
}
set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridX]
set grid_origin [lindex $grid 0]
set grid_step [expr { [lindex $grid 1] - $grid_origin }]
proc grid_line_within { low high origin step } {
  set line [expr { $origin + int(ceil(double($low - $origin) / $step)) * $step }]
  return [expr { $line <= $high }]
}
set west_edge [expr { round($column_x * $dbu) }]
set east_offset [expr { round($file_width * $dbu) + [$file_master getWidth] }]
for { set shift 0 } { $shift < 6 } { incr shift } {
  set edge [expr { $west_edge + $shift * $site }]
  if { [grid_line_within $edge [expr { $edge + $pin_width }] $grid_origin $grid_step] &&
       [grid_line_within [expr { $edge + $east_offset - $pin_width }] [expr { $edge + $east_offset }] \
         $grid_origin $grid_step] } {
    break
  }
}
if { $shift == 6 } {
  error "tile floorplan: no site near $column_x puts the register file pins on the M4 grid"
}
set column_x [expr { ($west_edge + $shift * $site) / double($dbu) }]
set y [expr { $row_bottom + ($row_top - $row_bottom - $stack) / 2.0 }]
foreach inst $transmit {
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
  set y [expr { $y + $ram_height + $gap }]
}
foreach {west east} $files {
  place_macro -macro_name [$west getName] -location [list $column_x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr { $column_x + $file_width }] $y] -orientation MY
  set y [expr { $y + $file_height + $gap }]
}

# PINS
# The pass-through bus crosses north to south on M7, each bit at the same x at
# both edges. East and west pins are on M6.
set rx_in [edge_pin_names {rx_in*}]
spread_pins $rx_in north M7 $core_left $core_right
spread_pins [edge_pin_names {ahb_* clk_fab rst_fab_n}] north M7 $core_left [expr { $core_left + 80.0 }]

place_pin_at clk_dsp south M7 [expr { $die_width / 2.0 }]
place_pin_at rst_dsp_n south M7 [expr { $die_width / 2.0 + 2.0 }]
place_pin_at scan_en south M7 [expr { $die_width / 2.0 + 4.0 }]
place_pin_at scan_mode south M7 [expr { $die_width / 2.0 + 6.0 }]
spread_pins [edge_pin_names {rx_out*}] south M7 $core_left $core_right

# Each slice's chains leave at the foot of that slice; the top's own chains
# spread over the whole width.
set top_chains $::env(SCAN_CHAINS)
set top_scan {}
for { set chain 0 } { $chain < $top_chains } { incr chain } {
  lappend top_scan scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $top_scan south M7 $core_left $core_right
set slice 0
foreach inst $slices {
  set box [$inst getBBox]
  set names {}
  for { set chain [expr { $top_chains + 16 * $slice }] } { $chain < $top_chains + 16 * ($slice + 1) } { incr chain } {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  spread_pins $names south M7 [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]
  incr slice
}

spread_pins [edge_pin_names {ch_*}] west M6 $row_bottom $row_top
set split [expr { $row_bottom + 40.0 }]
spread_pins [edge_pin_names {obs_* clk_obs rst_obs_n}] east M6 $row_bottom $split
spread_pins [edge_pin_names {dac_* clk_dac rst_dac_n}] east M6 $split $core_top

check_all_pins_placed
