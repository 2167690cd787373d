include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice_c0/config.mk

# SPARES
# B0's plan of types, clocks and counts, placed in D0's outline from the global placement of D0's own netlist.
export SPARE_PLAN = $(FLOW_DIR)/dpd_slice_d0/spares.txt
