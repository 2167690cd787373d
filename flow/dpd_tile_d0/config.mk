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

# ROUTING
# Hold is repaired once more on the routed tile, extracted with the kit's rules
# and the via resistances that sign-off's extraction takes. The margin covers
# what separates this view from sign-off's (clock reconvergence credit and the
# delay calculation, about 3 ps either way at D0's thinnest links).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/dpd_tile_d0/route_hold.tcl
export ROUTED_HOLD_MARGIN = 5
export ROUTED_VIA_OHMS = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
