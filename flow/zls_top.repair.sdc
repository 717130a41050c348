# zls_top, constraints for the flow's repair after the clock tree (ps, fF)

# Scan enable is left free here, unlike in the functional mode, so that the shift paths between
# neighbouring flops get hold repair too. Sign-off holds it in each mode.
source [file join [file dirname [info script]] .. constraints zls_top.func.sdc]
unset_case_analysis [get_ports scan_en]
