# Shift-mode part of the timing ECO, on a routed stage and its extraction
# Sets the hclk chain length and the hold buffers that shift needs, and writes them as a plan
# that the detailed route stage applies with the functional edits. With REPORT_ONLY=1 it only
# reports shift timing and the clock means of the stage.
source [file join [file dirname [info script]] corners.tcl]
set stage $::env(STAGE)
load_corners $stage
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $build/$stage.spef
}
set block [ord::get_db_block]
proc ps {seconds} { return [sta::time_sta_ui $seconds] }

# Clock means of the two trees
# In shift both trees carry test_clk, so the means are taken over each tree's registers.
lassign [hclk_tree] chain root hclk_registers
proc tree_means {registers} {
  set sums {slow 0.0 fast 0.0}
  set counts {slow 0 fast 0}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all test_clk] {
    set inside [dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]
    set tree [expr {$inside ? "hclk" : "core_clk"}]
    dict for {corner time} $corners {
      dict set sums $tree,$corner [expr {([dict exists $sums $tree,$corner] ? [dict get $sums $tree,$corner] : 0.0) + [ps $time]}]
      dict set counts $tree,$corner [expr {([dict exists $counts $tree,$corner] ? [dict get $counts $tree,$corner] : 0) + 1}]
    }
  }
  set means {}
  foreach tree {core_clk hclk} {
    foreach corner {slow fast} {
      dict set means $tree $corner [expr {[dict get $sums $tree,$corner] / [dict get $counts $tree,$corner]}]
    }
  }
  return $means
}
set means [tree_means $hclk_registers]
foreach tree {core_clk hclk} {
  puts [format "eco_shift: %s mean arrival %.1f ps at SS, %.1f ps at FF (%s, extracted)" $tree \
    [dict get $means $tree slow] [dict get $means $tree fast] $stage]
}
puts "eco_shift: [llength $chain] chain buffers, [dict size $hclk_registers] hclk registers"
report_corners "$stage in shift"

if {[info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY)} {
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $build/reports/${stage}_shift_hold_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/${stage}_shift_hold_fast.txt
  exit
}

# Chain delay steps at each corner
# The chain is set by swapping its LVT buffers for SLVT (earlier) or RVT (later) twins of the same
# outline, which keeps every wire and so the extraction, and by more buffers beyond that. No
# buffer is taken out, since the detailed route stage's router crashed on a removed cell. Each
# step is measured here on the extraction, from the chain's input to the root of the hclk tree.
if {[llength $chain] < 2} { error "eco_shift: a chain of [llength $chain] buffers gives no step" }
proc rise_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times test_clk $corner]} { error "eco_shift: no clock arrival at [get_full_name $pin]" }
  return [ps [dict get $times test_clk $corner]]
}
proc chain_delay {corner} {
  sta::find_timing_cmd 0
  return [expr {[rise_arrival $::root $corner] - [rise_arrival [[lindex $::chain 0] findITerm A] $corner]}]
}
proc swap_chain {suffix} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$suffix]
  foreach inst $::chain { $inst swapMaster $master }
}
foreach inst $chain {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} { error "eco_shift: chain buffer [$inst getName] is [[$inst getMaster] getName]" }
}
set count [llength $chain]
foreach corner {slow fast} { set base($corner) [chain_delay $corner] }
swap_chain SL
foreach corner {slow fast} { set faster($corner) [expr {($base($corner) - [chain_delay $corner]) / $count}] }
swap_chain R
foreach corner {slow fast} { set slower($corner) [expr {([chain_delay $corner] - $base($corner)) / $count}] }
swap_chain L
foreach corner {slow fast} {
  set step($corner) [expr {$base($corner) / $count}]
  puts [format "eco_shift: at %s a chain buffer adds %.1f ps, SLVT takes %.1f ps off it, RVT adds %.1f ps" \
    $corner $step($corner) $faster($corner) $slower($corner)]
  if {$faster($corner) <= 0 || $slower($corner) <= 0 || $step($corner) <= 0} { error "eco_shift: a chain step is not positive at $corner" }
}

# Shift of the hclk tree for a setting of the chain: below zero that many SLVT buffers, above
# zero that many RVT buffers, and past the chain's length more LVT buffers
proc chain_shift {setting corner} {
  set count [llength $::chain]
  if {$setting < 0} { return [expr {$setting * $::faster($corner)}] }
  if {$setting <= $count} { return [expr {$setting * $::slower($corner)}] }
  return [expr {$count * $::slower($corner) + ($setting - $count) * $::step($corner)}]
}

# Hold paths by the trees they join
# A later hclk tree takes hold slack from paths captured in it and launched outside, and gives
# it to paths launched in it and captured outside. A launch path begins at the clock port of
# its tree, or at a data port, which counts as outside.
set hold_margin 13.0
set window 150.0
proc in_hclk {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [dict exists $::hclk_registers [[sta::sta_to_db_inst [$pin instance]] getName]]
}
set paths {}
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 20000 -endpoint_path_count 4 -slack_max [expr {$hold_margin + $window}]] {
    set start [lindex [[$end path] pins] end]
    set launch [expr {[get_full_name $start] eq "hclk" || [in_hclk $start]}]
    set capture [in_hclk [$end pin]]
    set class [expr {$capture && !$launch ? -1 : (!$capture && $launch ? 1 : 0)}]
    lappend paths [list $corner $class [ps [$end slack]] [get_full_name [$end pin]]]
  }
}
puts "eco_shift: [llength $paths] hold paths under [expr {$hold_margin + $window}] ps at SS or FF"

# Chain setting
# Each setting from the whole chain in SLVT to 20 buffers more is judged by its worst hold slack
# over both corners and both directions; the best wins, and the smaller change on a tie.
proc worst_after {setting} {
  set worst inf
  foreach path $::paths {
    lassign $path corner class slack
    if {!$class} continue
    set worst [expr {min($worst, $slack + $class * [chain_shift $setting $corner])}]
  }
  return $worst
}
set best_setting 0
set best_worst [worst_after 0]
for {set setting [expr {-$count}]} {$setting <= $count + 20} {incr setting} {
  set worst [worst_after $setting]
  if {$worst > $best_worst + 0.05 || (abs($worst - $best_worst) <= 0.05 && abs($setting) < abs($best_setting))} {
    set best_setting $setting
    set best_worst $worst
  }
}
puts [format "eco_shift: chain setting %+d (%.1f ps at SS, %.1f ps at FF), worst hold slack between the trees %.1f ps (%.1f ps as routed)" \
  $best_setting [chain_shift $best_setting slow] [chain_shift $best_setting fast] $best_worst [worst_after 0]]

# Chain setting and hold buffers, timed here
# Swaps keep the wires. New nets have no parasitics in this session, only pin loads; the
# buffers stand beside the pins they feed, so their wires are short.
set swaps {}
set chain_added 0
if {$best_setting < 0} {
  foreach inst [lrange $chain 0 [expr {-$best_setting - 1}]] { lappend swaps [list [$inst getName] BUFx2_ASAP7_75t_SL] }
} elseif {$best_setting > 0} {
  foreach inst [lrange $chain 0 [expr {min($best_setting, $count) - 1}]] { lappend swaps [list [$inst getName] BUFx2_ASAP7_75t_R] }
  set chain_added [expr {max(0, $best_setting - $count)}]
}
foreach swap $swaps {
  lassign $swap name master
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [hclk_chain_site] x y
for {set i 0} {$i < $chain_added} {incr i} {
  add_hclk_delay hclk_delay_eco_$i $master $x $y
}
report_corners "after the chain setting in shift"

set buffers [dict create]
set added 0
for {set round 1} {$round <= 6} {incr round} {
  set pins [dict create]
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
      dict set pins [get_full_name [$end pin]] [$end pin]
    }
  }
  puts "eco_shift: hold round $round, [dict size $pins] endpoints under $hold_margin ps at SS or FF"
  if {![dict size $pins]} break
  dict for {name pin} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      puts "eco_shift: $name is a port and keeps its hold miss"
      continue
    }
    add_hold_buffer $iterm eco_shift_plan_$added
    incr added
    dict incr buffers $name
  }
}
report_corners "after the hold buffers in shift"

# Plan for the detailed route stage
set stream [open $build/reports/eco_shift_plan.tcl w]
puts $stream "# Written by flow/eco_shift.tcl from $stage"
puts $stream "set eco_chain_swaps {"
foreach swap $swaps {
  puts $stream "  [list $swap]"
}
puts $stream "}"
puts $stream "set eco_chain_added $chain_added"
puts $stream "set eco_shift_buffers {"
dict for {name count} $buffers {
  puts $stream "  [list [list $name $count]]"
}
puts $stream "}"
close $stream
puts "eco_shift: plan of [dict size $buffers] endpoints and $added buffers"
