include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice_b0/config.mk

# CLOCK TREE
# The memory clock pins stay behind their gates, which the tree balances as
# branches against the registers.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare_gated.tcl
