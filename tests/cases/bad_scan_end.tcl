# Bad case for check_scan.tcl: a synchronizer first stage moved to the end of its chain
source [file join [file dirname [info script]] bad_scan_common.tcl]

set found 0
set chain 0
foreach items [trace_chains] {
  set port_index [expr {[llength $items] - 1}]
  set last [lindex $items $port_index-1 1]
  for {set index 0} {$index < $port_index - 1} {incr index} {
    lassign [lindex $items $index] kind flop
    if {$kind ne "flop" || ![string match *first_stage* [$flop getName]]} continue
    if {[clock_port $flop] ne [clock_port $last]} continue

    # Out of its place, then between the last flop and scan_out
    move_load [lindex $items $index+1 2] [[$flop findITerm SI] getNet]
    move_load [$flop findITerm SI] [[$last findITerm QN] getNet]
    move_load [lindex $items $port_index 2] [[$flop findITerm QN] getNet]
    puts "bad_scan_end: [$flop getName] now ends chain $chain after [$last getName]"
    set found 1
    break
  }
  if {$found} break
  incr chain
}
if {!$found} { error "bad_scan_end: no synchronizer first stage to move" }

# Failures that check-bad looks for
puts "expect: no chain ends on a synchronizer first stage"
write_db $::env(OUT)
