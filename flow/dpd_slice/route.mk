# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_report.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report.tcl
