# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and upright straps on M5, which are the block's supply
# pins. The top reaches them from its own M6 straps, which cross the whole
# slice, so the slice has no ring. The straps stand 2.16 um apart because the
# thin rails, not the straps, carry most of the drop: at 5.4 um the estimated
# worst drop was 40 mV against 17 mV at 2.16 um, for 13 % of the M5 tracks.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# MACRO GRID
# The RAMs' supply pins run across them on M4, under the M5 straps.
define_pdn_grid -name slice_macros -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice_macros -layers {M4 M5}
