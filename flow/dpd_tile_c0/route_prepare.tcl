source [file join [file dirname [info script]] .. scripts route_prepare.tcl]

# REPAIR SETTINGS
# The layout tool's own settings for hold repair, as at the clock tree.
source $::env(REPAIR_HOOK)
