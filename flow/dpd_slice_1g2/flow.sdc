source [file join [file dirname [file normalize [info script]]] ../../constraints/dpd_slice_1g2.func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that hold is repaired on the shift paths as
# well. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
