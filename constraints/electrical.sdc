# Derates, drivers and loads, shared by every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Neighbours at the ports
# Every input, clocks included, is driven by a BUFx4 in the neighbouring block. An output sees
# about 1.5 fF of gate input on the other side plus 20 um of wire at 0.17 fF/um.
# The hand-off views leave the drivers out, because a timing model counts the driving cell into
# every arc of its port (39 ps on core_clk at SS).
if {![info exists ::handoff_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
