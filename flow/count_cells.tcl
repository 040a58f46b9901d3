# Cell counts of the synthesized netlist
# Logic cells leave out buffers, ties and macros, as the sign-off size check counts them.
set netlist $::env(NETLIST)
set report $::env(REPORT)

set counts [dict create all 0 buffers 0 ties 0 macros 0 flops 0 clock_gates 0 slvt 0]
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell instance]} continue
  if {![regexp {_ASAP7_75t_|^fakeram} $cell]} continue
  dict incr counts all
  if {[regexp {^fakeram} $cell]} {
    dict incr counts macros
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    dict incr counts buffers
  } elseif {[regexp {^TIE} $cell]} {
    dict incr counts ties
  }
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops }
  if {[regexp {^ICG} $cell]} { dict incr counts clock_gates }
  if {[regexp {_SL$} $cell]} { dict incr counts slvt }
}
close $stream

set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set out [open $report w]
puts $out "logic_cells $logic"
dict for {name value} $counts {
  puts $out "$name $value"
}
close $out
puts "cells: $logic logic cells in $netlist"
