# Scan flops in place of plain ones, so that placement and its timing see them
source [file join [file dirname [info script]] common.tcl]
load_stage taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: port scan_enable drives no net" }

# Swap each DFFHQN for the SDFH of the same size and threshold voltage
# The instance keeps its name and its clock, data and output nets. SE joins scan_enable. Until
# the chains are stitched, SI takes the flop's own output, which keeps the unstitched shift path
# local to the flop.
set swapped 0
set scan_masters [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
  set scan_name SDFHx${size}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "scan_swap: no master $scan_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} { [$scan_inst findITerm SI] connect $output }
  incr swapped
}

# No plain flop may remain
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "scan_swap: [$inst getName] is no scan flop" }
}
puts "scan_swap: $swapped flops swapped for SDFH"
global_connect

save_stage scan
