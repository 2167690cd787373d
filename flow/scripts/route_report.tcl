source [file join [file dirname [info script]] clock_report.tcl]

# Global routes are timed as the flow left them, with the tree's own wires.
estimate_parasitics -global_routing
report_clock_tree 5_1_grt
