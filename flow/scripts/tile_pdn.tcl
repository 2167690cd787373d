# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the top's own cells. M6 straps cross the whole tile,
# the slices included, at 5.4 um and carry the slices' M5 straps; M7 joins them
# to the M8 and M9 mesh, which is the tile's supply pins. Each slice draws about
# 26 mW from the middle of its straps, so M7 to M9 stand twice as close as the
# top's own cells would need. M6 keeps its pitch: closer straps stood over the
# pins at the slices' north edges and shorted their wires.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
# Straps as wide as these need 1 um between them on M8 and M9.
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid tile -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# The kit's rules want V6 cuts further apart than the default arrays, and V8
# cuts on the pitch of the M9 tracks.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dpd_slice
add_pdn_connect -grid slices -layers {M5 M6}

# CAPTURE MACROS
define_pdn_grid -name captures -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid captures -layers {M4 M5}
