# Insertion delay and skew of the clock trees at the slow and fast corners
source [file join [file dirname [info script]] corners.tcl]
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

# Tree budget, the same for both clocks and both corners
# A tenth of the core_clk period for skew and half of it for insertion delay, so that the 5%
# early and late derates on branches that part at the root cost at most 60 ps.
set skew_limit 117.6
set insertion_limit 588.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)] || [file extension $::env(ODB)] ne ".odb"} {
  error "check_clock_tree: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  error "check_clock_tree: no parasitics file $spef"
}

# load_corners reads a stage of the build folder, so the folder follows the database.
set build [file dirname [file normalize $::env(ODB)]]
load_corners [file rootname [file tail $::env(ODB)]]
read_built_constraints

# Parasitics: the extracted ones at both corners, or the clock tree stage's estimate
if {$spef ne ""} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }

  # Every driver on the clock network annotated
  # The tree's dummy loads drive no net and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare {}
  foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::get_port_pin_error pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock $pin]} { lappend bare $name }
  }
  verdict [expr {[llength $bare] == 0}] \
    "clock nets annotated from [file tail $spef] at both corners, [llength $bare] not[expr {[llength $bare] ? " ([lrange $bare 0 2])" : ""}]"
} else {
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check: parasitics estimated from placement, clock wires on M5"
}

# Launch and capture pairs as timed, with derates and path pessimism removal
# report_clock_skew -clocks fails in this OpenSTA, so each report covers both clocks. Its
# setup skew includes the clock uncertainty, which is taken out again.
set pair_skew [dict create]
foreach scene {slow fast} {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $scene -digits 1
  set clock ""
  set uncertainty 0
  foreach line [split [sta::redirect_string_end] \n] {
    regexp {^Clock (\S+)} $line -> clock
    regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> uncertainty
    if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
      dict set pair_skew $clock $scene [expr {$skew - $uncertainty}]
      set uncertainty 0
    }
  }
}

# Register clock arrivals without the derates
# A sink's arrival is that of the rising clock edge at the port, as the tree delivers it.
unset_timing_derate
sta::worst_slack_cmd max
set arrivals [dict create]
set unclocked {}
set ideal 0
set sram_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [[[$pin instance] cell] name]]} { dict set sram_pins [get_full_name $pin] 1 }
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> scene clock edge kind]} continue
      if {$edge ne "^"} continue
      if {$kind ne "prop"} { incr ideal; continue }
      dict set arrivals $clock $scene [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
      set found 1
    }
    $paths finish
  }
  if {!$found} { lappend unclocked [get_full_name $pin] }
}
verdict [expr {$ideal == 0}] "clocks propagated through a built tree ($ideal ideal arrivals)"
verdict [expr {[llength $unclocked] == 0}] \
  "every register clock pin reached by a clock, [llength $unclocked] not[expr {[llength $unclocked] ? " ([lrange $unclocked 0 2])" : ""}]"

# Insertion delay and skew by clock and corner
foreach clock {core_clk hclk} {
  foreach scene {slow fast} {
    if {![dict exists $arrivals $clock $scene]} {
      verdict 0 "$clock at $scene: no register arrival"
      continue
    }
    set by_pin [dict get $arrivals $clock $scene]
    set times [dict values $by_pin]
    set count [llength $times]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set early_pin ""
    set late_pin ""
    set flop_times {}
    dict for {name time} $by_pin {
      if {$time == $earliest && $early_pin eq ""} { set early_pin $name }
      if {$time == $latest && $late_pin eq ""} { set late_pin $name }
      if {![dict exists $sram_pins $name]} { lappend flop_times $time }
    }
    puts [format "check: %s at %s: %d register clock pins, arrival %.1f to %.1f ps, mean %.1f ps, earliest %s, latest %s" \
      $clock $scene $count $earliest $latest $mean $early_pin $late_pin]
    if {[llength $flop_times] != $count && [llength $flop_times]} {
      puts [format "check: %s at %s: without the SRAMs %.1f to %.1f ps, skew %.1f ps" $clock $scene \
        [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] \
        [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
    }
    if {[dict exists $pair_skew $clock $scene]} {
      puts [format "check: %s at %s: worst launch and capture pair skew %.1f ps as timed, gating checks included, uncertainty left out" \
        $clock $scene [dict get $pair_skew $clock $scene]]
    } else {
      verdict 0 "$clock at $scene: pair skew read from report_clock_skew"
    }
    verdict [expr {$latest <= $insertion_limit}] [format "%s at %s: insertion delay %.1f ps (at most %.0f)" $clock $scene $latest $insertion_limit]
    verdict [expr {$latest - $earliest <= $skew_limit}] [format "%s at %s: skew %.1f ps (at most %.0f)" $clock $scene [expr {$latest - $earliest}] $skew_limit]
  }
}

if {$failures} {
  error "check_clock_tree: $failures targets missed"
}
puts "check_clock_tree: every target met"
