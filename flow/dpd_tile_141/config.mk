include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_tile_b0/config.mk

# CLOCK TREE
# The slice clock pins are clocked later than the top registers, as in C0, to
# meet the hold of the paths from the slices into the top by the clock and not
# by buffers. At B0's balance the top's hold buffers of B1's function and the
# fixed slice's views came to 10.23% of its cell area (run 27), over the
# specification's 10%, nearly all on paths that cross the slice boundary.
export PRE_CTS_TCL = $(FLOW_DIR)/dpd_tile_141/cts_prepare.tcl
