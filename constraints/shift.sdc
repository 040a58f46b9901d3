# Scan shift mode

# test_mode and scan_enable are held high for the whole shift, so the resets come straight from
# their pins and every flop takes its scan input.
set_case_analysis 1 [get_ports {test_mode scan_enable}]

# Clocks
# The tester drives both clock pins from one 100 MHz clock, so hclk and core_clk flops shift as one domain.
create_clock -name test_clk -period 10000 [get_ports {core_clk hclk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] electrical.sdc]

# Tester budgets
# The tester is allowed a fifth of the period on each side of the block.
source /opt/signoff/sdc.tcl
set tester_side [at_mean_arrival test_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester_side -max 2000 $tester_inputs
set_input_delay {*}$tester_side -min 0 $tester_inputs
set_output_delay {*}$tester_side -max 2000 [all_outputs]
set_output_delay {*}$tester_side -min 0 [all_outputs]
