source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The known fault is a constraints file in FLOW_SDC or an edit of the database.
if { [info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) != "" } {
  source $::env(CHECK_FAULT)
}
source [file join [file dirname [info script]] checks.tcl]
run_stage_checks "a known fault" 1 1
