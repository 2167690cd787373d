# SCAN ENABLE
# Read after the shift constraints, whose reference pin it takes. scan_en is free here and times the setup and hold
# of every scan flop to the capture edge. The controller's edge leaves scan_en one test clock cycle to settle: the
# chip takes up to half of it to the pin and the tile the rest, and the pin holds its value for 30 ps past the edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$dsp -max 5000 [get_ports scan_en]
set_input_delay {*}$dsp -min 30 [get_ports scan_en]
