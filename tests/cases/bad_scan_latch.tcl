# Bad case for check_scan.tcl: the lockup latch moved ten flops up its chain, off the crossing
source [file join [file dirname [info script]] bad_scan_common.tcl]

set found 0
set chain 0
foreach items [trace_chains] {
  set index [lsearch -index 0 $items latch]
  if {$index < 0} { incr chain; continue }
  set latch [lindex $items $index 1]
  set latch_in [[$latch findITerm D] getNet]
  set latch_out [[$latch findITerm Q] getNet]

  # Close the chain over the latch
  move_load [lindex $items $index+1 2] $latch_in

  # Open it between two flops further up
  set target [expr {$index - 10}]
  if {$target < 1 || [lindex $items $target 0] ne "flop" || [lindex $items $target-1 0] ne "flop"} {
    error "bad_scan_latch: no flop pair ten places before the latch"
  }
  set before [lindex $items $target-1 1]
  move_load [$latch findITerm D] [[$before findITerm QN] getNet]
  move_load [lindex $items $target 2] $latch_out
  $latch setLocation {*}[$before getLocation]
  puts "bad_scan_latch: [$latch getName] of chain $chain now after [$before getName]"
  set found 1
  break
}
if {!$found} { error "bad_scan_latch: no lockup latch on any chain" }

# Failures that check-bad looks for
puts "expect: lockup latch at every crossing"
write_db $::env(OUT)
