include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_tile_c0/config.mk

# SPARES
# B0's plan of types, clocks and counts, placed in D0's outline from the global placement of D0's own netlist.
export SPARE_PLAN = $(FLOW_DIR)/dpd_tile_d0/spares.txt

# CLOCK TREE
# clk_fab's delay chain goes into the north strip's rows, which D0's outline
# makes thinner than C0's.
export POST_CTS_TCL = $(FLOW_DIR)/dpd_tile_d0/cts_fabric.tcl

# PINS
# Release 1.2's pin map, each pin scaled to D0's edges.
export FOOTPRINT_TCL = $(FLOW_DIR)/dpd_tile_d0/floorplan.tcl
export PIN_REFERENCE = $(FLOW_DIR)/../tests/cases/pins/dpd_tile_1_2.pins
