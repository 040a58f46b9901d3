# Setup repair by threshold swaps, shared by the ECO's edits and by its read-back stage
# A swap keeps a cell's outline and pins, so no wire moves and the routed database needs no new
# routing. Each round takes the worst paths of the endpoints under the margin at SS and swaps
# every RVT cell on them for its LVT twin. A path with no RVT cell left has its LVT logic swapped
# for SLVT; flops and clock cells keep their threshold, so that hold does not move.

proc swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  puts "eco: [$inst getName] [[$inst getMaster] getName] to $name"
  $inst swapMaster $master
}

# Returns the number of cells swapped.
proc eco_setup_swaps {setup_margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 -slack_max $setup_margin]
    set swaps [dict create]
    foreach end $ends {
      set faster {}
      set fastest {}
      foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *_ASAP7_75t_R $name]} {
          lappend faster [list $inst [string map {_ASAP7_75t_R _ASAP7_75t_L} $name]]
        } elseif {[string match *_ASAP7_75t_L $name] && ![$master isSequential] && ![string match ICG* $name]} {
          set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]
          if {[$db findMaster $twin] ne "NULL"} { lappend fastest [list $inst $twin] }
        }
      }
      foreach swap [expr {[llength $faster] ? $faster : $fastest}] {
        dict set swaps [[lindex $swap 0] getName] $swap
      }
    }
    puts "eco: setup round $round, [llength $ends] endpoints under $setup_margin ps at SS, [dict size $swaps] cells on their paths"
    if {![dict size $swaps]} break
    dict for {name swap} $swaps {
      swap_master {*}$swap
      incr swapped
    }
  }
  return $swapped
}

# Hold repair by threshold swaps on the extraction
# An endpoint under the hold margin at FF whose setup slack at SS is too small for a buffer (see the
# ECO's edits) can still be slowed without a wire: its path's launch flop and logic cells go from
# LVT to RVT, one path a round, from the launch flop on. A swap stands only if every path through
# the swapped cell keeps the setup margin at SS; otherwise it is taken back. Returns the number of
# cells swapped.
proc worst_setup_through {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set path [lindex [find_timing_paths -path_delay max -scenes slow -through $pin -endpoint_path_count 1] 0]
    if {$path ne ""} { set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}] }
  }
  return $worst
}

proc eco_hold_swaps {hold_margin setup_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set tried [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    # The paths are read out before any swap, since a swap invalidates them.
    set ends {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
      set names {}
      foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [lsearch -exact $names [$inst getName]] < 0} { lappend names [$inst getName] }
      }
      lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $names]
    }
    set changed 0
    foreach entry $ends {
      lassign $entry endpoint slack names
      foreach name $names {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set cell [$master getName]
        if {![string match *_ASAP7_75t_L $cell] || [string match ICG* $cell] || [$master isBlock]} continue
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} $cell]
        if {[$db findMaster $twin] eq "NULL"} continue
        $inst swapMaster [$db findMaster $twin]
        set setup [worst_setup_through $inst]
        if {$setup < $setup_margin} {
          $inst swapMaster $master
          puts [format "eco: hold swap of %s to %s taken back, setup %.1f ps" $name $twin $setup]
          continue
        }
        puts [format "eco: %s %s to %s for hold at %s (%.1f ps), setup %.1f ps" $name $cell $twin $endpoint $slack $setup]
        incr swapped
        incr changed
        break
      }
    }
    puts "eco: hold round $round, [llength $ends] endpoints under $hold_margin ps at FF, $changed cells swapped"
    if {!$changed} break
  }
  return $swapped
}
