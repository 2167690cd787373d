include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_tile_b0/config.mk

# CLOCK TREE
# The memory clock pins stay behind their gates, which the tree balances as
# branches against the registers. Port and boundary registers are clocked off
# the mean by the offsets of the preparation script, and clk_fab's tree gets a
# delay chain at its root after the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/dpd_tile_c0/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export POST_CTS_TCL = $(FLOW_DIR)/dpd_tile_c0/cts_fabric.tcl
export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_tile_c0/flow.sdc

# TIMING REPAIR
# Hold repair pads only the ends that miss the margin, at the tree and at
# global route.
export HOLD_SLACK_MARGIN = 8
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dpd_tile_c0/route_prepare.tcl
