# The 1.2 GHz grade of the tile: the settings of the 1.125 GHz tile, with the
# grade's constraints and slice views.
include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_tile/config.mk

export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_tile_1g2/flow.sdc
