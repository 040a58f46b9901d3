# Scan chains stitched by placement
source [file join [file dirname [info script]] common.tcl]
load_stage global_place
read_sdc $project/constraints/func.sdc
unset_case_analysis [get_ports {test_mode scan_enable}]
set_parasitics
restrict_cells

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domain of every scan flop
# Walk down from each clock port through buffers, inverters and clock gates.
set domain [dict create]
foreach clock {core_clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|BUF|INV|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "CLK"} {
        if {[dict exists $domain $inst]} { error "scan_stitch: [$inst getName] on both clocks" }
        dict set domain $inst $clock
      }
    }
  }
}
set flops [list]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain $inst]} { error "scan_stitch: [$inst getName] reaches neither clock" }
  lappend flops $inst
}
set core_flops [list]
set hclk_flops [list]
foreach inst $flops {
  if {[dict get $domain $inst] eq "core_clk"} { lappend core_flops $inst } else { lappend hclk_flops $inst }
}
puts "scan_stitch: [llength $core_flops] core_clk flops, [llength $hclk_flops] hclk flops"

# Synchronizer stages
# A first stage is followed in its chain by its own second stage, so that its output feeds
# that flop alone and no chain ends on it.
set by_base [dict create]
foreach inst $flops {
  regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} base
  dict set by_base $base $inst
}
set second_stage [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![string match *first_stage* $name]} continue
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  set partner ""
  foreach replacement {second_stage q} {
    set candidate [string map [list first_stage $replacement] $base]
    if {[dict exists $by_base $candidate]} { set partner [dict get $by_base $candidate]; break }
  }
  if {$partner eq ""} { error "scan_stitch: no second stage for $name" }
  if {[dict get $domain $partner] ne [dict get $domain $inst]} { error "scan_stitch: $name and its second stage on different clocks" }
  dict set second_stage $inst $partner
}
puts "scan_stitch: [dict size $second_stage] synchronizer first stages kept next to their second stage"

# Chain lengths
# Flops are shared out evenly. The hclk flops open the chain whose strip holds most of them,
# which then takes fewer core_clk flops. Every chain ends on a core_clk flop, so that scan_out
# is timed on the clock of its register in the functional modes too.
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set core_sorted [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0] [lindex [centre $inst] 1]}]]
set hclk_x [lsort -integer [lmap inst $hclk_flops {lindex [centre $inst] 0}]]
set hclk_median [lindex $hclk_x [expr {[llength $hclk_x] / 2}]]

# Strip of the hclk flops: the one whose core_clk flops span the median x
set start 0
set hclk_chain [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$start + [lindex $lengths $chain] - 1}]
  if {$last >= [llength $core_sorted]} { set last end }
  if {[lindex $core_sorted $last 1] >= $hclk_median} { set hclk_chain $chain; break }
  incr start [lindex $lengths $chain]
}
set core_counts $lengths
lset core_counts $hclk_chain [expr {[lindex $lengths $hclk_chain] - [llength $hclk_flops]}]
if {[lindex $core_counts $hclk_chain] < 0} { error "scan_stitch: too many hclk flops for one chain" }

# Order within a strip
# Down the strip's west half from the north edge and back up its east half, so that both
# ends lie near the scan ports.
set orders {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $core_counts $chain]
  set strip [lrange $core_sorted $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  lappend orders [lmap item [concat $west $east] {lindex $item 0}]
}

# Scan ports by x along the north edge, west to east
set port_index [lsort -integer -index 1 [lmap index {0 1 2 3 4 5 6 7} {
  list $index [lindex [centre [$block findBTerm "scan_in\[$index\]"]] 0]
}]]

# hclk flops by nearest neighbour from their chain's scan_in port
set remaining $hclk_flops
set position [centre [$block findBTerm "scan_in\[[lindex $port_index $hclk_chain 0]\]"]]
set hclk_order {}
while {[llength $remaining]} {
  set best 0
  set best_distance inf
  set index 0
  foreach inst $remaining {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  set inst [lindex $remaining $best]
  lappend hclk_order $inst
  set remaining [lreplace $remaining $best $best]
  set position [centre $inst]
}

# Second stages next to their first stages
set orders [lmap order $orders {
  set kept {}
  foreach inst $order { if {$inst ni [dict values $second_stage]} { lappend kept $inst } }
  set kept
}]
set hclk_order [lmap inst $hclk_order { if {$inst in [dict values $second_stage]} continue; set inst }]
proc with_second_stages {order} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $::second_stage $inst]} { lappend result [dict get $::second_stage $inst] }
  }
  return $result
}
set orders [lmap order $orders {with_second_stages $order}]
set hclk_order [with_second_stages $hclk_order]


proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch
set scan_enable [[$block findBTerm scan_enable] getNet]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $build/reports/scan_chains_stitched.txt w]
puts $report "# Scan chains of synonym_resolver, generated by flow/scan_stitch.tcl from the globally placed database"
puts $report "# chain position instance cell clock, from scan_in to scan_out; every SDFH inverts, the lockup latch does not"
set summary {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [lindex $port_index $strip 0]
  set order [lindex $orders $strip]
  if {$strip == $hclk_chain} {
    set order [concat $hclk_order [list lockup] $order]
  }

  # scan_in port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {[llength [$in_net getITerms]]} { error "scan_stitch: scan_in\[$chain\] already has loads" }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer {*}[centre $scan_in]

  set position 0
  set flop_count 0
  set latches 0
  foreach inst $order {
    if {$inst eq "lockup"} {
      # Lockup latch, open while hclk is low, so that the core_clk flop after it sees the
      # last hclk flop's bit held for half a cycle more
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm hclk] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_$chain"]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}[centre [lindex $order [expr {$position - 1}]]]
      puts $report "$chain $position scan_lockup_latch_$chain DLLx1_ASAP7_75t_L hclk"
      incr position
      incr latches
      continue
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
    puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] [dict get $domain $inst]"
    incr position
    incr flop_count
  }

  # scan_out port buffer, which held the RTL's constant
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $previous
  lappend summary [list $chain $flop_count $latches]
  puts [format "scan_stitch: chain %d  %4d flops  %d lockup latch  first %s  last %s" $chain $flop_count $latches \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Balance: longest within 10% of shortest
set counts [lsort -integer [lmap item $summary {lindex $item 1}]]
set spread [expr {double([lindex $counts end]) / [lindex $counts 0] - 1}]
puts [format "scan_stitch: %d flops in %d chains of %d to %d, spread %.3f" $total $chain_count [lindex $counts 0] [lindex $counts end] $spread]
if {$spread > 0.10} { error "scan_stitch: chains out of balance" }

# Tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "scan_stitch: removed [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Slew and capacitance of the new scan wires
estimate_parasitics -placement
repair_design
report_design_area

global_connect
check_supplies 0

save_stage scan_stitch
