# Bank groups of SRAMs in the four corners
source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by name
# Each array wrapper u_bank{b}_{kind} holds one SRAM instance u_macro.
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_bank([0-3])_(tag_a|tag_b|bp_d|bp_i)\W+u_macro$} $name -> bank kind]} {
    error "macro_place: $name is no bank macro"
  }
  dict set macros $bank $kind $inst
}
foreach bank {0 1 2 3} {
  foreach kind {tag_a tag_b bp_d bp_i} {
    if {![dict exists $macros $bank $kind]} { error "macro_place: bank $bank has no $kind macro" }
  }
}

# Group layout
# From the die edge inward a group holds the stacked back-pointer pair, tag A and tag B, each
# followed by a 7 um channel for its collar and compare logic. Pins face the centre line and
# the address pins face the middle band, which sets each bank's orientation.
set channel 7.0
set track_pitch 0.048
set orientation {0 MY 1 R0 2 R180 3 MX}
foreach bank {0 1 2 3} {
  set east [expr {$bank % 2}]
  set north [expr {$bank / 2}]
  set tag_width [ord::dbu_to_microns [[[dict get $macros $bank tag_a] getMaster] getWidth]]
  set tag_height [ord::dbu_to_microns [[[dict get $macros $bank tag_a] getMaster] getHeight]]
  set bp_width [ord::dbu_to_microns [[[dict get $macros $bank bp_d] getMaster] getWidth]]
  set bp_height [ord::dbu_to_microns [[[dict get $macros $bank bp_d] getMaster] getHeight]]

  set steps [list bp $bp_width tag_a $tag_width tag_b $tag_width]
  set offset 0.0
  foreach {kind width} $steps {
    if {$east} {
      set x($kind) [expr {$core_right - $offset - $width}]
    } else {
      set x($kind) [expr {$core_left + $offset}]
    }
    set offset [expr {$offset + $width + $channel}]
  }

  # bp_d sits at the die edge, bp_i next to the middle band. place_macro moves a macro up onto
  # the M4 tracks, so the north groups start one track pitch lower to stay inside the core.
  # The pair stands ten M4 tracks apart, because each macro has an M4 pin 48 nm from its
  # edge, which breaks M4 spacing against an abutting macro's obstruction.
  set stack_gap [expr {10 * $track_pitch}]
  if {$north} {
    set y(tag) [expr {$core_top - $tag_height - $track_pitch}]
    set y(bp_d) [expr {$core_top - $bp_height - $track_pitch}]
    set y(bp_i) [expr {$core_top - 2 * $bp_height - $stack_gap - $track_pitch}]
  } else {
    set y(tag) $core_bottom
    set y(bp_d) $core_bottom
    set y(bp_i) [expr {$core_bottom + $bp_height + $stack_gap}]
  }

  set orient [dict get $orientation $bank]
  foreach {kind column row} {tag_a tag_a tag tag_b tag_b tag bp_d bp bp_d bp_i bp bp_i} {
    set inst [dict get $macros $bank $kind]
    place_macro -macro_name [$inst getName] -location [list $x($column) $y($row)] -orientation $orient
  }
}

# Rows stop 1 um short of every macro
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Legal placement of every macro
set names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro_place: [$inst getName] leaves the core"
  }
  foreach other $names {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro_place: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend names $inst
  puts [format "macro_place: %-28s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

save_stage macros
