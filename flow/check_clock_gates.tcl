# Clock gates of the tracker entries and the queues
source [file join [file dirname [info script]] common.tcl]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

# First few names of a list, for a verdict line
proc first_names {items} {
  if {[llength $items] == 0} { return "" }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? {, ...} : {}}])"
}

# Clock port and clock gates behind a clock pin, nearest gate first
proc clock_source {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $gates] }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# Port behind a signal pin through buffers and inverters, and whether it arrives inverted
proc signal_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $inverted] }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_clock_gates: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
}
read_views
read_db $::env(ODB)
set block [ord::get_db_block]

# Registers and clock gates
set registers {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match ICGx*_ASAP7_75t_* [$master getName]]} {
    lappend gates $inst
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [[$clock_pin getMTerm] getSigType] eq "CLOCK"} {
    lappend registers $inst
  }
}
puts "check: [llength $registers] registers and [llength $gates] clock gates"
verdict [expr {[llength $gates] > 0}] "clock gates present ([llength $gates] ICG cells)"

# Every gate clocked from core_clk, open in shift, and driving its clock out
# The test enable may come from scan_enable or from test_mode, which are both high in shift.
# The collar bypass gates take test_mode, because the bypass register clocks in all of scan test.
set bad_clock {}
set bad_test {}
set test_enables [dict create scan_enable 0 test_mode 0]
set unloaded {}
foreach gate $gates {
  lassign [clock_source [$gate findITerm CLK]] port
  if {$port ne "core_clk"} { lappend bad_clock [$gate getName] }
  lassign [signal_source [$gate findITerm SE]] port inverted
  if {$port ni {scan_enable test_mode} || $inverted} {
    lappend bad_test [$gate getName]
  } else {
    dict incr test_enables $port
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] < 2} { lappend unloaded [$gate getName] }
}
verdict [expr {[llength $bad_clock] == 0}] "every clock gate clocked from core_clk, [llength $bad_clock] not[first_names $bad_clock]"
verdict [expr {[llength $bad_test] == 0}] \
  "every clock gate open in shift: [dict get $test_enables scan_enable] on scan_enable, [dict get $test_enables test_mode] on test_mode, [llength $bad_test] on neither[first_names $bad_test]"
verdict [expr {[llength $unloaded] == 0}] "every clock gate drives a load, [llength $unloaded] not[first_names $unloaded]"

# Units that must be gated: each tracker entry and each queue
set units {}
set entries {}
foreach inst $registers {
  if {[regexp {^u_core\.u_tracker\.g_entry\\\[([0-9]+)\\\]\.} [$inst getName] -> entry]} {
    dict set entries $entry 1
  }
}
set entries [lsort -integer [dict keys $entries]]
verdict [expr {[llength $entries] >= 16 && [lindex $entries end] == [llength $entries] - 1}] \
  "tracker entries 0 to [expr {[llength $entries] - 1}] found ([llength $entries], at least 16)"
foreach entry $entries {
  lappend units "tracker entry $entry" "u_core.u_tracker.g_entry\\\[$entry\\\]"
}
lappend units \
  "request queue" u_core.u_request_ingress.u_queue \
  "probe queue" u_core.u_east_ingress.u_probe_queue \
  "replacement queue" u_core.u_east_ingress.u_replacement_queue \
  "probe completion queue" u_core.u_east_ingress.u_probe_done \
  "replacement completion queue" u_core.u_east_ingress.u_replacement_done \
  "back-invalidate queue" u_core.u_binv_queue \
  "result queue" u_core.u_result_queue
foreach bank {0 1 2 3} {
  lappend units "bank $bank write queue" "u_core.g_bank\\\[$bank\\\].u_bank.u_write_queue"
}

# Registers on the free clock by design
# last_valid and last_slot of a write queue record the push of the previous cycle and must
# clear in a cycle without one.
set free_by_design {u_write_queue\.(last_valid|last_slot)}

# Each unit's registers behind a gate of that unit, and the gate on core_clk
set by_unit [dict create]
foreach inst $registers {
  set name [$inst getName]
  foreach {label prefix} $units {
    if {[string equal -length [string length $prefix.] $prefix. $name]} {
      dict lappend by_unit $label $inst
      break
    }
  }
}
foreach {label prefix} $units {
  set gated 0
  set free 0
  set wrong {}
  set unit_gates [dict create]
  set members [expr {[dict exists $by_unit $label] ? [dict get $by_unit $label] : {}}]
  foreach inst $members {
    lassign [clock_source [$inst findITerm CLK]] port path
    set name [$inst getName]
    set gate [lindex $path 0]
    if {$port ne "core_clk"} {
      lappend wrong "$name from [expr {$port eq {} ? {no clock port} : $port}]"
    } elseif {$gate eq ""} {
      if {[regexp $free_by_design $name]} { incr free } else { lappend wrong "$name on the free clock" }
    } elseif {![string equal -length [string length $prefix.] $prefix. [$gate getName]]} {
      lappend wrong "$name behind [$gate getName]"
    } else {
      incr gated
      dict set unit_gates [$gate getName] 1
    }
  }
  verdict [expr {$gated > 0 && [llength $wrong] == 0}] \
    "$label: $gated registers behind its [dict size $unit_gates] clock gates, $free on the free clock by design, [llength $wrong] not gated[first_names $wrong]"
}

if {$failures} {
  error "check_clock_gates: $failures targets missed"
}
puts "check_clock_gates: every target met"
