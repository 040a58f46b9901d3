# Scan chains traced in the database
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

proc first_names {items} {
  if {[llength $items] == 0} { return "" }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? {, ...} : {}}])"
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_latch {inst} { string match DLLx* [[$inst getMaster] getName] }

# Clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return [$port getName] }
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

# Next scan stops after a net: SI pins, lockup latch inputs and scan_out ports, found through
# buffers and inverters. The same net also feeds functional logic, which is no stop.
proc scan_stops {net {depth 0}} {
  set stops {}
  if {$net eq "NULL" || $depth > 20} { return $stops }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} { lappend stops [list flop $inst] }
    } elseif {[is_latch $inst]} {
      if {$pin eq "D"} { lappend stops [list latch $inst] }
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend stops {*}[scan_stops [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
    }
  }
  foreach port [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> index]} { lappend stops [list port $index] }
  }
  return $stops
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_scan: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
}
read_views
read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 8

# Scan flops and their clock domains
set scan_flops {}
set other_flops {}
set latches {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[is_latch $inst]} {
    lappend latches $inst
  } elseif {[regexp {^(DFF|SDF|DHL|ASYNC)} [$master getName]]} {
    lappend other_flops [$inst getName]
  } else {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  dict set domain $inst [expr {$clock_pin eq "NULL" ? "" : [clock_port $clock_pin]}]
}
set lost [lmap inst [concat $scan_flops $latches] {expr {[dict get $domain $inst] in {core_clk hclk} ? [continue] : [$inst getName]}}]
set core_count [llength [lmap inst $scan_flops {expr {[dict get $domain $inst] eq "core_clk" ? $inst : [continue]}}]]
puts "check: [llength $scan_flops] scan flops, $core_count on core_clk and [expr {[llength $scan_flops] - $core_count}] on hclk, [llength $latches] latches"
verdict [expr {[llength $scan_flops] > 0}] "scan flops present"
verdict [expr {[llength $other_flops] == 0}] "every flop a scan flop, [llength $other_flops] not[first_names $other_flops]"
verdict [expr {[llength $lost] == 0}] "every scan flop and latch clocked from core_clk or hclk, [llength $lost] not[first_names $lost]"

# Every scan enable from the port
set bad_enable {}
foreach inst $scan_flops {
  lassign [signal_source [$inst findITerm SE]] port inverted
  if {$port ne "scan_enable" || $inverted} { lappend bad_enable [$inst getName] }
}
verdict [expr {[llength $bad_enable] == 0}] "every scan flop's SE on scan_enable, [llength $bad_enable] not[first_names $bad_enable]"

# Trace each chain from scan_in to scan_out
set on_chain [dict create]
set lengths {}
set crossings 0
set latched_crossings 0
set unlatched {}
set wrong_latch_clock {}
set needless_latches {}
set synchronizer_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    verdict 0 "chain $chain: ports scan_in\[$chain\] and scan_out\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set latch ""
  set previous ""
  set ending ""
  for {set step 0} {$step <= [llength $scan_flops] + [llength $latches]} {incr step} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set last [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}]
      set ending "[llength $stops] scan paths after $last"
      break
    }
    lassign [lindex $stops 0] kind item
    if {$kind eq "port"} {
      if {$item != $chain} { set ending "ends at scan_out\[$item\]" }
      break
    }
    if {[dict exists $on_chain $item]} {
      set ending "meets [$item getName] again"
      break
    }
    dict set on_chain $item $chain
    if {$kind eq "latch"} {
      set latch $item
      set net [[$item findITerm Q] getNet]
      continue
    }

    # Domain crossing between two flops, with or without a lockup latch
    if {$previous ne ""} {
      set from [dict get $domain $previous]
      if {$from ne [dict get $domain $item]} {
        incr crossings
        if {$latch eq ""} {
          lappend unlatched "[$previous getName] to [$item getName]"
        } else {
          incr latched_crossings
          if {[dict get $domain $latch] ne $from} { lappend wrong_latch_clock [$latch getName] }
        }
      } elseif {$latch ne ""} {
        lappend needless_latches [$latch getName]
      }
    }
    set latch ""
    lappend flops $item
    set previous $item
    set net [[$item findITerm QN] getNet]
  }
  if {$latch ne ""} { lappend needless_latches [$latch getName] }
  if {$previous ne "" && [string match *first_stage* [$previous getName]]} {
    lappend synchronizer_ends [$previous getName]
  }
  lappend lengths [llength $flops]
  set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "none"}]
  verdict [expr {$ending eq "" && [llength $flops] > 0}] \
    "chain $chain: [llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\][expr {$ending eq {} ? {} : ", broken: $ending"}]"
}

# Coverage, balance, lockup latches and chain ends
set missing [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
verdict [expr {[llength $missing] == 0}] "every scan flop on exactly one chain, [llength $missing] on none[first_names $missing]"
set stray_latches [lmap inst $latches {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
verdict [expr {[llength $stray_latches] == 0}] "every latch on a chain, [llength $stray_latches] off[first_names $stray_latches]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest > 0} {
  set spread [expr {double($longest) / $shortest - 1}]
  verdict [expr {$spread <= 0.10}] [format "chains balanced: %d to %d flops, longest over shortest %.3f (at most 1.10)" $shortest $longest [expr {1 + $spread}]]
} else {
  verdict 0 "chains balanced: a chain has no flop"
}
verdict [expr {[llength $unlatched] == 0}] \
  "lockup latch at every crossing between core_clk and hclk: $latched_crossings of $crossings[first_names $unlatched]"
verdict [expr {[llength $wrong_latch_clock] == 0}] \
  "every lockup latch clocked from the tree of the flop before it, [llength $wrong_latch_clock] not[first_names $wrong_latch_clock]"
if {[llength $needless_latches]} {
  puts "check: [llength $needless_latches] latches on a chain away from any crossing[first_names $needless_latches]"
}
verdict [expr {[llength $synchronizer_ends] == 0}] \
  "no chain ends on a synchronizer first stage, [llength $synchronizer_ends] do[first_names $synchronizer_ends]"

if {$failures} {
  error "check_scan: $failures targets missed"
}
puts "check_scan: every target met"
