# Bad case for check_scan.tcl: one flop in the middle of chain 2 takes its own output on SI
source [file join [file dirname [info script]] bad_scan_common.tcl]

set items [lindex [trace_chains] 2]
set middle [expr {[llength $items] / 2}]
while {[lindex $items $middle 0] ne "flop"} { incr middle }
set flop [lindex $items $middle 1]
move_load [$flop findITerm SI] [[$flop findITerm QN] getNet]
puts "bad_scan_si: [$flop getName], flop $middle of chain 2, on its own QN"

# Failures that check-bad looks for
puts "expect: chain 2:"
puts "expect: every scan flop on exactly one chain"
write_db $::env(OUT)
