include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice_c0/config.mk

# SPARES
# B0's plan of types, clocks and counts, placed in D0's outline from the global placement of D0's own netlist.
export SPARE_PLAN = $(FLOW_DIR)/dpd_slice_d0/spares.txt

# PINS
# Release 1.0's pin map, each pin scaled to D0's edges.
export FOOTPRINT_TCL = $(FLOW_DIR)/dpd_slice_d0/floorplan.tcl
export PIN_REFERENCE = $(FLOW_DIR)/../tests/cases/pins/dpd_slice_1_0.pins
