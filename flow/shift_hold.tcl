# Hold repair in the shift mode
# In shift one tester clock drives both trees, so paths that the functional constraints leave
# without a hold check get one: the crossings between hclk and core_clk, the reset inputs into
# their synchronizers, and scan_in into the first flops of a chain. With the hclk tree balanced
# to core_clk, the inputs into the hclk flops lost the hold slack that a short hclk tree gave
# them. Setup in shift has a 10 ns period to spare, and the functional stages after this one
# report and repair setup again.
source [file join [file dirname [info script]] corners.tcl]
load_corners cts
set ::clock_tree_built 1
read_sdc $project/constraints/shift.sdc
set_parasitics
set_wire_rc -clock -layer M5
restrict_cells
estimate_parasitics -placement

# Extra hold margin on paths into the hclk registers
# OpenROAD's estimate here reads hold into the hclk registers later than the sign-off's
# extraction does. In the first release run (run record 'Release run', section on the shift
# hold misses), the extracted core_clk mean came 36.2 ps before the clock tree stage's estimate
# at SS and the hclk mean 7.6 ps after it, so paths from core_clk into hclk lost about 44 ps;
# the tester inputs into hclk registers lost 55 ps at the worst (scan_in[4]: -65 ps here before
# repair, about -120 ps in the sign-off's timing without its hold buffers), since the tester
# budgets count from a core_clk register near the mean. The cells of the hclk tree therefore
# take a late clock derate of 1.18 in this stage. On the release run's clock tree database (34
# tree cells, 20 of them the chain) it moved the capture edge of scan_in[4]'s hold check by
# 57.7 ps at SS, and by about 30 ps at FF, where the estimate was 23 ps off. A late derate moves
# the capture edge of a hold check and not the launch, so it adds margin on paths into hclk
# registers only; between two hclk registers the common part of the tree cancels. On that
# database the stage then took 173 hold buffers. A flat hold uncertainty of 58 ps on the hclk
# register pins, tried first, took 721, since at FF it asked twice what the estimate needed.
# The sign-off reads the SDC alone.
proc hclk_tree_cells {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet hclk]]
  set cells {}
  set registers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL" || $cell eq ""} { error "shift_hold: no timing instance for [$inst getName]" }
        lappend cells $cell
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
    }
  }
  return [list $cells $registers]
}
lassign [hclk_tree_cells] hclk_cells hclk_registers
if {$hclk_registers < 100 || [llength $hclk_cells] < 10} {
  error "shift_hold: hclk tree of [llength $hclk_cells] cells and $hclk_registers register clock pins, expected over 10 and 100"
}
puts "shift_hold: late clock derate of 1.18 on the [llength $hclk_cells] cells of the hclk tree ($hclk_registers register clock pins)"
set_timing_derate -late -clock -cell_delay 1.18 $hclk_cells
report_corners "shift before repair"

repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "shift"

set reports $build/reports
file mkdir $reports
report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/shift_hold_paths_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/shift_hold_paths_fast.txt

global_connect
check_supplies
save_stage shift_hold
