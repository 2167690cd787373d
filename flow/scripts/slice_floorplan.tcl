source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]

# MACROS
# Both stand flush with the north-west corner of the core, the configuration
# RAM on top. The LEF has the pins on the west edge, so MY turns them east.
# place_macro moves a macro up by up to one M4 pitch to put its pins on the
# tracks, so each is asked for one pitch lower.
set pitch [expr { [[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu) }]
set column_right $core_left
set top $core_top
foreach {pattern master} {*config_ram* fakeram_256x64 *coef_ram* fakeram_256x128} {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro placement: [llength $found] instances match $pattern, one expected"
  }
  set inst [lindex $found 0]
  if { [[$inst getMaster] getName] != $master } {
    error "macro placement: [$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  place_macro -macro_name [$inst getName] -location [list $core_left [expr { $top - $height - $pitch }]] \
    -orientation MY
  # Abutted, the two macros' M4 shapes break the spacing rule, so a halo is
  # left between them.
  set top [expr { [[$inst getBBox] yMin] / double($dbu) - $::env(MACRO_ROWS_HALO_Y) }]
  set column_right [expr { max($column_right, $core_left + $width) }]
}
set logic_left [expr { $column_right + $::env(MACRO_ROWS_HALO_X) }]

# PINS
# Samples, envelopes, configuration and sequencer enter from the north, east of
# the macro column, since a pin above the column has no way down into the logic.
set north [edge_pin_names {smp_data* smp_sync env_in* env_out* seq_* cfg_* rst_n}]
spread_pins $north north M5 $logic_left $core_right

# The clock stands at the middle of the south edge. Each chain's pair of scan
# pins goes to the foot of its own column of flops.
place_pin_at clk south M5 [expr { $die_width / 2.0 }]
place_pin_at scan_en south M5 [expr { $die_width / 2.0 + 1.0 }]
set chains $::env(SCAN_CHAINS)
set step [expr { ($core_right - $core_left) / $chains }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set middle [expr { $core_left + ($chain + 0.5) * $step }]
  place_pin_at scan_in\[$chain\] south M5 [expr { $middle - 0.5 }]
  place_pin_at scan_out\[$chain\] south M5 [expr { $middle + 0.5 }]
}
spread_pins [edge_pin_names {con_data* con_sync}] south M5 $core_left $core_right

check_all_pins_placed
