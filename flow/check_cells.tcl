# SLVT share of the standard cells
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

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_cells: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
}
read_views
read_db $::env(ODB)
set block [ord::get_db_block]

# Counts by kind
# Filler and decap are both spacers in the kit's LEF. Neither they nor the taps have a logic
# function, so the share is taken over the other standard cells.
set counts [dict create macro 0 tap 0 filler 0 decap 0 logic 0]
set slvt [dict create macro 0 tap 0 filler 0 decap 0 logic 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "filler"}]
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {[string match *_ASAP7_75t_SL $name]} { dict incr slvt $kind }
}

set standard 0
set standard_slvt 0
foreach kind {tap filler decap logic} {
  incr standard [dict get $counts $kind]
  incr standard_slvt [dict get $slvt $kind]
}
puts [format "check: %d standard cells: %d taps, %d filler, %d decap and %d others (%d macros not counted)" \
  $standard [dict get $counts tap] [dict get $counts filler] [dict get $counts decap] [dict get $counts logic] [dict get $counts macro]]
if {$standard} {
  puts [format "check: SLVT over every standard cell %d of %d (%.1f%%)" $standard_slvt $standard [expr {100.0 * $standard_slvt / $standard}]]
}

# Limit: at most 25% of the cells, filler, decap and taps aside
set logic [dict get $counts logic]
set logic_slvt [dict get $slvt logic]
verdict [expr {$logic > 0}] "standard cells found ($logic without filler, decap and taps)"
if {$logic > 0} {
  set share [expr {double($logic_slvt) / $logic}]
  verdict [expr {$share <= 0.25}] [format "SLVT %d of %d standard cells without filler, decap and taps (%.1f%%, at most 25%%)" \
    $logic_slvt $logic [expr {100 * $share}]]
}

if {$failures} {
  error "check_cells: $failures targets missed"
}
puts "check_cells: every target met"
