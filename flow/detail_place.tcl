# Legal placement and setup repair at the slow corner
source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch
read_sdc $project/constraints/func.sdc
# The flow leaves test_mode and scan_enable free, so that repair buffers their nets, which
# reach every collar and every scan flop.
unset_case_analysis [get_ports {test_mode scan_enable}]
set_parasitics
restrict_cells

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup repair at the slow corner, within a fifth of the failing endpoints
repair_timing -setup -repair_tns 20
report_worst_slack -max
report_tns

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Supplies of the new buffers
global_connect
check_supplies

save_stage detail_place
