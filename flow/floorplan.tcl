# Die and rows from the synthesized netlist
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build/1_synth.v
link_design $design

# The collars' select buffers, named in the mbist constraints
set select_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_select_buf [$inst getName]]} {
    lappend select_buffers [$inst getName]
  }
}
if {![llength $select_buffers]} { error "floorplan: no u_select_buf for the mbist constraints" }

# Size the core for 53% utilization
# Cells and macros together fill 53% of the core. The die is 1.5 times as tall as it is wide,
# with a margin of four rows on every side for the pins.
set utilization 0.53
set aspect 1.5
set margin 1.08
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_width [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_area))) / 3}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# One tie cell for each load, placed with it
# Synthesis leaves one tie cell for the whole block. In the layout run at 15b3ae6 its net reached
# the constant bits of registers in three banks, about 200 um apart, and read 0.393 ns of slew at
# SS against 0.32 ns. Each load now gets its own tie cell before placement.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)x1_ASAP7} $name] && [lsearch $tie_masters $name] < 0} { lappend tie_masters $name }
}
foreach cell $tie_masters {
  set port [expr {[string match TIELO* $cell] ? "L" : "H"}]
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$port
}
# The repair places each new tie cell at its load, which has no place yet, so every one would sit at
# the core's corner and fail the grid checks of the next stages; global placement places them.
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^TIE(LO|HI)x1_ASAP7} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    incr ties
  }
}
puts "floorplan: $ties tie cells after the fanout repair ([join $tie_masters {, }])"

save_stage floorplan
