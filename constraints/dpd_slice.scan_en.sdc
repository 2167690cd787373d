# SCAN ENABLE
# Read after the shift constraints, whose reference pin it takes. scan_en is free here and times the setup and hold
# of every scan flop to the capture edge. Of the tile's half of the test clock cycle, its top takes up to 500 ps
# from the tile pin to the slice pins.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$slice -max 5500 [get_ports scan_en]
set_input_delay {*}$slice -min 30 [get_ports scan_en]
