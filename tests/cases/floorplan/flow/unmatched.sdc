source $::env(CHECK_BASE_SDC)

# The port was renamed in the RTL, and this exception now finds nothing.
set_false_path -from [get_ports seq_abort]
