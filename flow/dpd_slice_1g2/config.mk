FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = dpd_slice
export DESIGN_NICKNAME = dpd_slice
export PLATFORM = asap7

# LIBRARIES
# The netlist mixes the three Vt flavors, RVT first for flops and ties; the
# slow corner is the one that the floorplan and placement are judged at.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Repair sees the slow and the fast corner. The macros have a typical view
# only, which serves every corner. The typical corner is for the views alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# INPUTS
# The netlist and constraints are copied into the results folder by the
# project's make include, so that no stage before the floorplan is rerun.
export SDC_FILE = $(FLOW_SDC)

# FLOORPLAN
include $(FLOORPLAN_SIZES)/dpd_slice.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/slice_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_checks.tcl

# ROUTING LAYERS
# M6 and M7 over the slices belong to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# SCAN
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 400
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 16
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_checks.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE AND ROUTING
include $(FLOW_DIR)/dpd_slice/cts.mk
include $(FLOW_DIR)/dpd_slice/route.mk

# GRADE
# The grade's repair reads the grade's constraints with scan_en left free.
export FLOW_SCAN_FREE_SDC = $(FLOW_DIR)/dpd_slice_1g2/flow.sdc
