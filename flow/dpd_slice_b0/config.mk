include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice/config.mk

# SPARE CELLS
# The clusters of the plan are added and placed after the grid, and their
# flops set do-not-touch once the tree is built.
export SPARE_PLAN = $(FLOW_DIR)/dpd_slice_b0/spares.txt
export POST_PDN_TCL = $(FLOW_DIR)/scripts/spares_floorplan.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/spares_cts.tcl
