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
