FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dpd_tile
export DESIGN_NICKNAME = dpd_tile
export PLATFORM = asap7

# LIBRARIES
# The slices come as the views of their own layout.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/dpd_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Repair sees the slow and the fast corner, each with the slice view of its own
# corner. The macros have a typical view only, which serves every corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/dpd_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/dpd_slice_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/dpd_slice_typ.lib
export GDS_ALLOW_EMPTY = fake.*

# INPUTS
export SDC_FILE = $(FLOW_SDC)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/dpd_tile/wire_rc.tcl

# FLOORPLAN
include $(FLOORPLAN_SIZES)/dpd_tile.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/tile_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/tile_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_checks.tcl

# ROUTING LAYERS
# Signals up to M7, M8 and M9 for the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = 24
export SCAN_MAX_LENGTH = 400
export SCAN_CLOCK = clk_dsp
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 16
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R
export SCAN_MODE_FANOUT = 4

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_checks.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE AND ROUTING
include $(FLOW_DIR)/dpd_tile/cts.mk
include $(FLOW_DIR)/dpd_tile/route.mk

# GRADE
# The grade's repair reads the grade's constraints with scan_en left free.
export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_tile_1g2/flow.sdc
