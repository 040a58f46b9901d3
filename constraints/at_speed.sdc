# Clocks, crossings and port budgets of the at-speed modes (func and mbist)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] electrical.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ahb_side [at_mean_arrival hclk]

# West edge: L1 request and back-invalidate
set west_inputs [get_ports {l1_req_valid l1_req_data[*] l1_binv_ready}]
set west_outputs [get_ports {l1_req_ready l1_binv_valid l1_binv_data[*]}]
set_input_delay {*}$core_side -max 470 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 470 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# East edge: mesh stop
set east_inputs [get_ports {ms_snp_valid ms_snp_data[*] ms_rsp_ready}]
set east_outputs [get_ports {ms_snp_credit[*] ms_snp_status[*] ms_rsp_valid ms_rsp_data[*]}]
set_input_delay {*}$core_side -max 590 $east_inputs
set_input_delay {*}$core_side -min 0 $east_inputs
set_output_delay {*}$core_side -max 590 $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# North edge: AHB-Lite slave on hclk
# hresetn is released synchronously to hclk and is the hclk logic's synchronous reset, so it takes
# the budget of the other AHB-Lite inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb_side -max 1250 $ahb_inputs
set_input_delay {*}$ahb_side -min 0 $ahb_inputs
set_output_delay {*}$ahb_side -max 1250 $ahb_outputs
set_output_delay {*}$ahb_side -min 0 $ahb_outputs

# Scan ports
# The chains only shift in the shift mode. Here they get half a core_clk period on each side, so
# that the stitched chains leave no unconstrained port.
set_input_delay {*}$core_side -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# Core reset
# core_rst_n is asynchronous to both clocks. With test_mode low it reaches only the first stage of
# its reset synchronizer, so it is bounded by one core_clk period without a hold check. The zero
# input delay on core_clk only gives the bound a start point.
set reset_ports [get_ports core_rst_n]
set_input_delay 0 -clock core_clk $reset_ports
set_max_delay 1176 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between hclk and core_clk
# The clocks are asynchronous. Every crossing either passes a two-flop synchronizer or carries data
# that is held until a synchronized handshake takes it, so each direction is bounded by one core_clk
# period without clock latency, and its hold check is dropped.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
