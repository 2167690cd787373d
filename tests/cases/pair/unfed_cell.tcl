# One driver is moved into the tile's halo, where no rail runs, so its supply pins reach no part of the grid.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box [[$block findInst u_south] getBBox]
[$block findInst {south_drive_rx_in_0}] setLocation [expr { [$box xMin] + 10 * $dbu }] [expr { [$box yMax] + $dbu / 2 }]
