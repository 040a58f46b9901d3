# Functional mode

# test_mode is static: the tester or the boot sequence sets it before the clocks start.
# scan_enable only rises in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

source [file join [file dirname [info script]] at_speed.sdc]
