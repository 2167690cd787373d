# CLOCK TREE
# The tree is bounded in skew, since the builder otherwise spends skew on
# timing. Timing repair runs in the hook, after the port budgets have been
# read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_slice/flow.sdc

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
