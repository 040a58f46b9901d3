# Clock trees, then setup and hold repair with propagated clocks
source [file join [file dirname [info script]] corners.tcl]
load_corners detail_place
read_sdc $project/constraints/func.sdc
unset_case_analysis [get_ports {test_mode scan_enable}]
set_parasitics
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7. M5
# (19 ohm/um) stands for them, or the builder sizes for wires three times too slow.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder would put the 16 SRAMs on a tree of their own, clocked well apart from the
# registers that launch into them. They join their channel's register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts: [$inst getName] has no clock" }
  lappend sram_pins $pin
  $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk"

# Trees for core_clk and hclk
# LVT BUFx12 through the tree and BUFx24 at the root.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Registers left on branch nets
# Under a clock gate the builder can leave one register on a branch net between its buffers, one
# buffer level above its peers. On the layout of 8954192 five such registers were the earliest
# pins of core_clk (skew 126.8 ps at SS, against 118), and one of them, 40 um from its BUFx24
# driver, had a clock slew of 151 ps at TT (against 60). Each register on a net that also drives
# tree buffers moves to the leaf net below that net whose driver is nearest, so that it gets the
# same number of buffers as its peers and a short leaf wire.
proc tree_buffer_output {iterm} {
  if {[$iterm isOutputSignal]} { return "" }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  return [$output getNet]
}
proc is_register_clock {iterm} {
  if {[$iterm isOutputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_branch_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set below {}
    set registers {}
    foreach iterm [$net getITerms] {
      set output [tree_buffer_output $iterm]
      if {$output ne ""} {
        lappend below $output
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {![llength $below] || ![llength $registers]} continue
    # Leaf nets of the subtree: nets below this one that drive registers and no tree buffer
    set leaves {}
    while {[llength $below]} {
      set next [lindex $below 0]
      set below [lrange $below 1 end]
      set buffers 0
      set sinks 0
      foreach iterm [$next getITerms] {
        set output [tree_buffer_output $iterm]
        if {$output ne ""} {
          lappend below $output
          incr buffers
        } elseif {[is_register_clock $iterm]} {
          incr sinks
        }
      }
      if {$sinks && !$buffers} { lappend leaves $next }
    }
    if {![llength $leaves]} { error "cts: no leaf net below [$net getName] for its registers" }
    foreach iterm $registers {
      lassign [center $iterm] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign [center [$leaf getFirstOutput]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: %s moved from branch net %s to leaf net %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "cts: $moved registers moved from branch nets to leaf nets"
}
move_branch_registers

# Leaf nets of core_clk
# Walk down from the port through the tree's buffers only, so that no net behind a clock
# gate is taken. A leaf net is one that reaches registers. The builder's dummy loads are
# buffers with no output net.
set leaves {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$load getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    } elseif {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net $registers
  }
}
puts "cts: [expr {[llength $leaves] / 2}] leaf nets of core_clk"

# SRAM clock pins onto the register tree
# Each pin joins the leaf net whose driver is nearest, which lies in the SRAM's own channel.
foreach pin $sram_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach {net registers} $leaves {
    set box [[$net getFirstOutput] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_registers $registers
    }
  }
  $pin connect $best
  puts [format "cts: %-24s on %-28s %3d registers, %5.1f um away" [[$pin getInst] getName] \
    [$best getName] $best_registers [ord::dbu_to_microns $best_distance]]
}

# Scan chains by clock leaf
source $project/flow/scan_reorder.tcl
reorder_scan_chains $build/reports/scan_chains_stitched.txt $build/reports/scan_chains.txt

detailed_placement
check_placement -verbose

# Constraints with the tree built
# The port budgets now count from the mean register arrival.
read_built_constraints
estimate_parasitics -placement

# hclk tree to the core_clk insertion delay
# In the shift mode one tester clock drives both clock pins, so the paths and ports between the
# hclk registers and the rest of the block see the difference of the two trees as skew: about
# 360 ps at SS with a stock hclk tree. A chain of LVT buffers at the hclk port brings the hclk
# registers' mean arrival at SS to within half a buffer of core_clk's mean in this stage's
# estimate. The timing ECO sets the chain again on the routed block's extraction. In func and
# mbist the clocks are asynchronous, the crossings are bounded without clock latency and the AHB
# budgets count from the hclk mean, so the chain moves no at-speed check.
proc balance_hclk {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} { error "cts: no BUFx2_ASAP7_75t_L" }
  lassign [hclk_chain_site] x y

  # The gap is measured once over all registers. Each step is then judged at one register of
  # the hclk tree, since a full timing update a step took minutes. All hclk registers share the
  # chain, so their mean moves with that one register. (The tree's root alone would overstate
  # the step: the chain sharpens the edge at the root, whose own delay then shrinks.)
  set target [mean_clock_arrival core_clk slow]
  set start [mean_clock_arrival hclk slow]
  set gap [expr {$target - $start}]
  puts [format "cts: mean arrival at SS: core_clk %.1f ps, hclk %.1f ps, gap %.1f ps" $target $start $gap]
  set roots [lmap iterm [[$block findNet hclk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $roots] != 1} { error "cts: hclk port drives [llength $roots] pins, not one tree root" }
  set inst [[lindex $roots 0] getInst]
  set sink ""
  while {$sink eq ""} {
    set net [[$inst getFirstOutput] getNet]
    set next ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[string match BUF* [$load_master getName]]} {
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { set next [$load getInst] }
      } elseif {[[$load getMTerm] getSigType] eq "CLOCK" && [string match SDF* [$load_master getName]]} {
        set sink $load
        break
      }
    }
    if {$sink eq ""} {
      if {$next eq ""} { error "cts: no register found below [$inst getName]" }
      set inst $next
    }
  }
  set reference [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  if {$reference eq "NULL" || $reference eq ""} { error "cts: no timing pin for [[$sink getInst] getName]" }
  puts "cts: hclk steps judged at [get_full_name $reference]"
  # The register's rising-edge arrival at SS, midway between early and late, as the mean takes it
  proc arrival_at {pin} {
    sta::find_timing_cmd 0
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times hclk slow]} { error "cts: no hclk arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [dict get $times hclk slow]]
  }
  set base [arrival_at $reference]
  set added 0.0
  set step 0.0
  set count 0
  while {$gap - $added > $step / 2} {
    if {$count == 60} { error "cts: 60 buffers leave hclk [format %.1f [expr {$gap - $added}]] ps short of core_clk" }
    # After the first buffer, all but the last two of those still needed go in at once.
    set batch [expr {$step > 0 ? max(1, int(($gap - $added) / $step) - 2) : 1}]
    for {set i 0} {$i < $batch} {incr i} {
      add_hclk_delay hclk_delay_$count $master $x $y
      incr count
    }
    estimate_parasitics -placement
    set now [expr {[arrival_at $reference] - $base}]
    puts [format "cts: %d hclk buffers, %.1f ps later at that register" $count $now]
    set step [expr {($now - $added) / $batch}]
    if {$step <= 0} { error "cts: a buffer at the hclk port added no delay" }
    set added $now
  }
  puts [format "cts: %d buffers at the hclk port add %.1f ps at SS" $count $added]
  puts [format "cts: mean arrival at SS: core_clk %.1f ps, hclk %.1f ps" \
    [mean_clock_arrival core_clk slow] [mean_clock_arrival hclk slow]]
  puts [format "cts: mean arrival at FF: core_clk %.1f ps, hclk %.1f ps" \
    [mean_clock_arrival core_clk fast] [mean_clock_arrival hclk fast]]
}
balance_hclk
detailed_placement
estimate_parasitics -placement
read_built_constraints
report_corners "cts before repair"

# Setup at SS, then hold at SS and FF
# The hold margin covers the gap between placement parasitics and extraction, and lets
# the router move wires without reopening hold.
repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "cts"
report_design_area

set reports $build/reports
file mkdir $reports

# Skew and insertion delay by corner
# report_clock_skew -clocks fails in this OpenSTA, so each report covers both clocks.
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt

# Supplies of the tree and repair buffers
global_connect
check_supplies

save_stage cts
