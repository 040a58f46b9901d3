# Bad case for check_clock_gates.tcl: the result queue and tracker entry 3 bypass their gates
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_views
read_db $::env(ODB)
set block [ord::get_db_block]

# Each unit's registers onto the clock that enters its gate
foreach {prefix gate_name} {
  u_core.u_result_queue. u_core.u_result_queue.u_gate.u_icg
  {u_core.u_tracker.g_entry\[3\].} {u_core.u_tracker.g_entry\[3\].u_gate.u_icg}
} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "bad_clock_gate: no $gate_name" }
  set root [[$gate findITerm CLK] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect $root
    incr moved
  }
  if {$moved == 0} { error "bad_clock_gate: no register under $prefix" }
  puts "bad_clock_gate: $moved registers of $prefix on [$root getName]"
}

# Failures that check-bad looks for
puts "expect: result queue:"
puts "expect: tracker entry 3:"
write_db $::env(OUT)
