source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRE ESTIMATES
# Every top net that crosses the slice row runs on M6 and M7, the only layers
# that the top owns over the slices, and in run 06 the nets over 50 um ran
# three quarters of their length there. The platform's estimate, an average of
# the low layers at 32 ohm/um, is 2.6 times their resistance and had placement
# buffer those buses for slew and timing that they do not need once routed.
set_wire_rc -signal -layers {M6 M7}
