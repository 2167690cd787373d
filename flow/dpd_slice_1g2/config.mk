# The 1.2 GHz grade of the slice: the settings of the 1.125 GHz slice, with
# the grade's constraints and the closure settings below.
include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice/config.mk

export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_slice_1g2/flow.sdc
