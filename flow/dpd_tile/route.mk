# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/tile_final_prepare.tcl
export ADDITIONAL_GDS = $(SLICE_VIEWS)/dpd_slice.gds
