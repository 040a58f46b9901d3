# Filler, final database, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]
load_stage eco

# Filler and decap in every free site
# Decap goes first, so that it takes the larger gaps.
set fill_cells {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

save_stage 6_final
write_def $build/6_final.def

# Netlist without physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v

# Parasitics for hand-off, from the extraction rules of the platform
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
