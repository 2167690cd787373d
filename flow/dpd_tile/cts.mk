# CLOCK TREE
# The slices' clock pins are sinks with the tree delay of their views, so the
# top registers are balanced against the slice registers.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_tile/flow.sdc

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
