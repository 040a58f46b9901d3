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
