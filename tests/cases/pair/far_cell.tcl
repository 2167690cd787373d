# One driver of a west pin is moved to the core's west edge, 23 um from its tile.
set block [ord::get_db_block]
set inst [$block findInst {north_drive_ch_data_0}]
$inst setLocation [expr { round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron]) }] [lindex [$inst getLocation] 1]
