# The wire from one stand-in driver to its tile pin is taken out, as if the route had left it open.
set net [[ord::get_db_block] findNet {south_rx_in_tile[0]}]
odb::dbWire_destroy [$net getWire]
