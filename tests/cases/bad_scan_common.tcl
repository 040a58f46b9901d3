# Chain tracing shared by the bad cases of check_scan.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_views
read_db $::env(ODB)
set block [ord::get_db_block]

# Scan stops after a net, each with the load on that net where its path begins
proc stops_after {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $load]
    } elseif {[string match DLLx* $master] && $pin eq "D"} {
      lappend found [list latch $inst $load]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach stop [stops_after [[$inst getFirstOutput] getNet]] {
        lappend found [list {*}[lrange $stop 0 1] $load]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { lappend found [list port $port $port] }
  }
  return $found
}

# Each chain as a list of {kind instance entry}, from scan_in to its scan_out port
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set items {}
    while 1 {
      set stops [stops_after $net]
      if {[llength $stops] != 1} { error "bad case: chain $chain is not a single path" }
      set stop [lindex $stops 0]
      lappend items $stop
      lassign $stop kind inst
      if {$kind eq "port"} break
      set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    }
    lappend chains $items
  }
  return $chains
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$driver getInst]
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# A load or a port onto another net
proc move_load {load net} {
  $load disconnect
  $load connect $net
}
