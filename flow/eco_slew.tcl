# Slew of data pins by threshold swaps on the extraction
# The ECO's edits upsize only buffers. A net over its slew limit at SS behind another cell, such as an
# inverter or a flop driving a lookup register's many compare gates, gets a faster twin of its driver
# (RVT to LVT, LVT to SLVT), which keeps the outline and every wire. A swap stands only if every hold
# path through the cell keeps the hold margin at FF. Returns the number of cells swapped.
proc worst_hold_through {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "" || $pin eq "NULL"} continue
    set path [lindex [find_timing_paths -path_delay min -scenes fast -through $pin -endpoint_path_count 1] 0]
    if {$path ne ""} { set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}] }
  }
  return $worst
}

proc eco_slew_swaps {hold_margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= 2} {incr round} {
    with_output_to_variable slew_report { report_check_types -max_slew -violators -scenes slow }
    set drivers [dict create]
    foreach line [split $slew_report \n] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "eco: slew violation at $name, no such pin" }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of data nets with pins over the limit at SS"
    if {![dict size $drivers]} break
    set changed 0
    dict for {name inst} $drivers {
      set master [$inst getMaster]
      set cell [$master getName]
      if {[string match *_ASAP7_75t_R $cell]} {
        set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $cell]
      } elseif {[string match *_ASAP7_75t_L $cell]} {
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
      } else {
        puts "eco: $name ($cell) has no faster twin"
        continue
      }
      if {[$db findMaster $twin] eq "NULL"} {
        puts "eco: $name ($cell) has no faster twin"
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      set hold [worst_hold_through $inst]
      if {$hold < $hold_margin} {
        $inst swapMaster $master
        puts [format "eco: slew swap of %s to %s taken back, hold %.1f ps at FF" $name $twin $hold]
        continue
      }
      puts [format "eco: %s %s to %s for slew, hold %.1f ps at FF" $name $cell $twin $hold]
      incr swapped
      incr changed
    }
    if {!$changed} break
  }
  return $swapped
}
