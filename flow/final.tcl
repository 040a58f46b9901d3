# Filler, final database, netlist and parasitics
source [file join [file dirname [info script]] common.tcl]
load_stage eco

# Nets named like a cell
# A Verilog netlist cannot hold a wire and an instance of one name, and the clock tree stage
# names each hclk delay buffer and the net it drives alike. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} { append new_name _1 }
  $net rename $new_name
  incr renamed
}
puts "final: $renamed nets renamed apart from cells of the same name"

# Filler and decap in every free site
# Decap goes first, so that it takes the larger gaps. The placer fills each gap with cells of
# its neighbours' threshold, and the ECO leaves SLVT cells, so every threshold has its fill.
set fill_cells {}
foreach vt {L R SL} {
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
