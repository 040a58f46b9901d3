# Bad case for check_cells.tcl: 30% of the logic cells on SLVT masters
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_views
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend logic $inst
}

# Logic cells in database order until 30% are SLVT
set wanted [expr {int(ceil(0.30 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} break
  if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr swapped
}
if {$swapped < $wanted} { error "bad_slvt_share: only $swapped of $wanted cells swapped" }
puts "bad_slvt_share: $swapped of [llength $logic] cells swapped to SLVT"

# Failures that check-bad looks for
puts "expect: SLVT "
write_db $::env(OUT)
