# Timing-driven global placement, port buffers and electrical repair
source [file join [file dirname [info script]] common.tcl]
load_stage scan
read_sdc $project/constraints/func.sdc
# The flow leaves test_mode and scan_enable free, so that repair buffers their nets, which
# reach every collar and every scan flop.
unset_case_analysis [get_ports {test_mode scan_enable}]
set_parasitics
restrict_cells

# Keep the select buffers that the mbist constraints name
# Repair removed such a buffer when it was free, and refuses to buffer a net with a dont-touch
# load. So each buffer's input gets a one-load net of its own, and buffer and net are dont-touch.
set select_pins [get_pins -hierarchical *u_select_buf/A]
if {![llength $select_pins]} { error "global_place: no u_select_buf" }
foreach pin $select_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name select_input_buffer -net_name select_input
  set_dont_touch [get_nets -of_objects $pin]
  set_dont_touch [get_cells -of_objects $pin]
}

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_design_area

# Supplies of the new buffers; the grid is checked once the cells sit on rows
global_connect
check_supplies 0

save_stage global_place
