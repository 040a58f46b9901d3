# Ports by edge: L1 west, mesh stop east, AHB-Lite, clocks, resets and test north
source [file join [file dirname [info script]] common.tcl]
load_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# The middle band lies between the south and north bank groups, the centre column between
# the west and east ones
set band_bottom [$core yMin]
set band_top [$core yMax]
set column_left [$core xMin]
set column_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  if {[$box xMax] < $core_middle} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } else {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
}
set band [format "%.3f-%.3f" [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top]]
set column [format "%.3f-%.3f" [ord::dbu_to_microns $column_left] [ord::dbu_to_microns $column_right]]
puts "pins: middle band y $band, centre column x $column"

# Sort the ports by edge
set west {}
set east {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match {l1_*} $name]} {
    lappend west $name
  } elseif {[string match {ms_*} $name]} {
    lappend east $name
  } elseif {[regexp {^(ahb_|core_clk$|core_rst_n$|hclk$|hresetn$|test_mode$|scan_)} $name]} {
    lappend north $name
  } else {
    error "pins: port $name has no edge"
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"

set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
set_io_pin_constraint -pin_names $north -region top:$column
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage pins
