# MBIST mode

# test_mode is static: the tester or the boot sequence sets it before the clocks start.
# scan_enable only rises in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# Each collar's select passes its own dont-touch buffer u_select_buf. Holding every one high times
# the BIST paths into the macros instead of the functional ones.
set_case_analysis 1 [get_pins -hierarchical *u_select_buf/Y]

source [file join [file dirname [info script]] at_speed.sdc]
