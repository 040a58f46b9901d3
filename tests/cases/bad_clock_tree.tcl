# Bad case for check_clock_tree.tcl: twelve buffers in front of one hclk register
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_views
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# First register clock pin down the hclk tree
set target ""
set nets [list [[$block findBTerm hclk] getNet]]
while {$target eq "" && [llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      set target $load
      break
    }
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} { lappend nets [[$inst getFirstOutput] getNet] }
  }
}
if {$target eq ""} { error "bad_clock_tree: no hclk register" }

# Buffer chain between the leaf net and the register
set flop [$target getInst]
set net [$target getNet]
$target disconnect
set master [$db findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 12} {incr stage} {
  set buffer [odb::dbInst_create $block $master "bad_tree_buffer_$stage"]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "bad_tree_net_$stage"]
  [$buffer findITerm Y] connect $net
}
$target connect $net
global_connect
puts "bad_clock_tree: twelve buffers in front of [$flop getName]/CLK"

# Failures that check-bad looks for
puts "expect: hclk at slow: skew"
puts "expect: hclk at fast: skew"
write_db $::env(OUT)
