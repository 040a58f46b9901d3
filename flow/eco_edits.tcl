# Timing ECO edits on the routed block, sourced by the detailed route stage
# Timing comes from the detailed route's own extraction at SS and FF. The edits are few and
# chosen from the paths themselves, not by the resizer, whose estimates on a routed database
# stop with RSZ-0074 or EST-0104 here:
# - clock pins over the slew limit: their leaf driver one size up;
# - data pins over their slew limit: their buffer one size up;
# - the hclk chain and the hold buffers of the shift mode, as flow/eco_shift.tcl planned them on
#   the same extraction;
# - setup misses at SS: RVT cells on the failing paths swapped for their LVT twins, and LVT logic
#   for SLVT where no RVT cell is left, which keep outline and pins, so no wire moves;
# - hold misses at SS or FF: one RVT buffer in front of the endpoint, and more in later rounds.
# Resized and new cells are legalized around the unchanged ones, which stay where they are. The
# wires of every net on them are taken up, and ::eco_nets gives their count for the router.
set block [ord::get_db_block]
set db [ord::get_db]

# Layers and capacity as in the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# Each cell's place, master and nets before the repair
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

source [file join [file dirname [info script]] eco_setup.tcl]

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

global_route -start_incremental

# Clock pin slew
# The specification holds register clock pins to 60 ps at the typical corner. The worst pin of
# the first routed block (fae49f7) read 62.2 ps there and 69.3 ps at SS, a ratio of 0.90, since
# its slew came mostly from the leaf wire. Every pin over 60 ps at SS gets a stronger driver on
# its net, one size a round, up to BUFx24.
set ladder {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  set slow_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 60.0} continue
    incr slow_pins
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
  }
  puts "eco: slew round $round, $slow_pins register clock pins over 60 ps at SS, on [dict size $drivers] drivers"
  dict for {name inst} $drivers {
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      puts "eco: $name ([[$inst getMaster] getName]) has no larger size here"
      continue
    }
    swap_master $inst [lindex $ladder [expr {$index + 1}]]
  }
  if {![dict size $drivers]} break
}

# Slew of data pins
# The driver of a net with a pin over its slew limit at SS takes the next larger buffer, twice at
# most.
# Other drivers are reported and left to the sign-off's electrical check.
set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= 2} {incr round} {
  with_output_to_variable slew_report { report_check_types -max_slew -violators -scenes slow }
  set slew_drivers [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: slew violation at $name, no such pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set slew_drivers [[$driver getInst] getName] [$driver getInst] }
  }
  puts "eco: slew round $round, [dict size $slew_drivers] drivers of data nets with pins over the limit at SS"
  dict for {name inst} $slew_drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size threshold]} {
      puts "eco: $name ($master) is no buffer and keeps its size"
      continue
    }
    set index [lsearch -exact $buffer_ladder $size]
    if {$index < 0 || $index == [llength $buffer_ladder] - 1} {
      puts "eco: $name ($master) has no larger size here"
      continue
    }
    set bigger [lindex $buffer_ladder [expr {$index + 1}]]_ASAP7_75t_$threshold
    if {[$db findMaster $bigger] eq "NULL"} { set bigger [lindex $buffer_ladder [expr {$index + 1}]]_ASAP7_75t_L }
    swap_master $inst $bigger
  }
  if {![dict size $slew_drivers]} break
}

# hclk chain
source $build/reports/eco_shift_plan.tcl
foreach swap $eco_chain_swaps {
  lassign $swap name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: planned chain buffer $name not found" }
  swap_master $inst $master
}
set chain_master [$db findMaster BUFx2_ASAP7_75t_L]
lassign [hclk_chain_site] chain_x chain_y
for {set i 0} {$i < $eco_chain_added} {incr i} {
  add_hclk_delay hclk_delay_eco_$i $chain_master $chain_x $chain_y
}
puts "eco: hclk chain [llength $eco_chain_swaps] buffers swapped, $eco_chain_added added, [llength [lindex [hclk_tree] 0]] in all"

# Setup at SS
eco_setup_swaps 6.0
report_corners "eco after the setup swaps"

# Hold at SS and FF
# A buffer goes in front of each endpoint under the margin, beside its pin. A BUFx2 with its wire
# costs 30 to 43 ps at SS (closure run at 6ed0695, where buffers put in with 20 ps of setup room
# left four endpoints up to 5.9 ps short of setup once extracted). An endpoint that misses hold
# takes its buffer if it keeps 20 ps of setup slack at SS, and the read-back stage's setup swaps
# take back what the buffer costs; an endpoint that meets hold but lies under the margin takes one
# only with 45 ps of setup slack (the setup margin of 6 ps and the buffer). The margin of 8 ps is left for the chip's flat timing, which reads
# hold inside a block a few picoseconds worse than the block alone. The ECO's own reroute moves
# hold by a few picoseconds more (3 ps at FF in the rerun of the first closure attempt), so the
# buffers aim at 11 ps, for 8 ps to stand at sign-off.
set hold_margin 11.0
set added 0
proc setup_room {pin} {
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -to $pin -endpoint_path_count 1] 0]
  return [expr {$setup eq "" ? inf : [ps [$setup slack]]}]
}

# Shift mode, from the plan
set shift_added 0
foreach entry $eco_shift_buffers {
  lassign $entry name count
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { error "eco: planned shift hold endpoint $name not found" }
  if {[setup_room $pin] < 20.0} {
    puts [format "eco: %s keeps its shift hold miss, setup slack %.1f ps" $name [setup_room $pin]]
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    add_hold_buffer [sta::sta_to_db_pin $pin] eco_hold_$added
    incr added
    incr shift_added
  }
}
puts "eco: $shift_added hold buffers for the shift mode at [llength $eco_shift_buffers] endpoints"

# Functional mode
for {set round 1} {$round <= 4} {incr round} {
  set pins [dict create]
  set worst [dict create]
  foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$end pin]
      set name [get_full_name $pin]
      dict set pins $name $pin
      set slack [ps [$end slack]]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    }
  }
  puts "eco: hold round $round, [dict size $pins] endpoints under $hold_margin ps at SS or FF"
  if {![dict size $pins]} break
  set inserted 0
  set kept 0
  dict for {name pin} $pins {
    set room [setup_room $pin]
    set needed [expr {[dict get $worst $name] < 0.0 ? 20.0 : 45.0}]
    if {$room < $needed} {
      puts [format "eco: %s keeps hold slack %.1f ps, setup slack %.1f ps" $name [dict get $worst $name] $room]
      incr kept
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      puts "eco: $name is a port and keeps its hold miss"
      continue
    }
    add_hold_buffer $iterm eco_hold_$added
    incr added
    incr inserted
  }
  puts "eco: hold round $round, $inserted buffers, $kept endpoints kept without one for their setup slack"
  if {!$inserted} break
}
puts "eco: $added hold buffers"
global_connect

# New and resized cells are legalized around the unchanged ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that are new, moved, resized to another outline or connected anew, and the cells
# removed. A swap between thresholds keeps outline and pins, so its nets keep their wires.
proc outline {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [$master getWidth] [$master getHeight] [string map {_ASAP7_75t_SL {} _ASAP7_75t_L {} _ASAP7_75t_R {}} $name]]
}
set touched 0
set nets [dict create]
proc take_nets {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { dict set ::nets $name $net }
  }
}
# A cell that kept its place and outline but has a pin on another net (a buffer put in front
# of it) gives only the nets of that pin, before and after.
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  dict set after $name 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master pins
    if {$location eq [lindex $state 0] && [outline $master] eq [outline [lindex $state 1]]} {
      if {$pins eq [lindex $state 2]} continue
      set now [lindex $state 2]
      dict for {pin net} $pins {
        if {![dict exists $now $pin] || [dict get $now $pin] ne $net} { take_nets [list $net] }
      }
      dict for {pin net} $now {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} { take_nets [list $net] }
      }
      incr touched
      continue
    }
    take_nets [dict values $pins]
  }
  incr touched
  take_nets [dict values [lindex $state 2]]
}
set removed 0
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  incr removed
  take_nets [dict values [lindex $state 2]]
}
puts "eco: $touched cells new, moved, resized or connected anew, $removed removed, [dict size $nets] nets to route again"
# The router of this session crashed on a removed cell, so the edits add and swap only.
if {$removed} { error "eco: $removed cells removed, which the router of this session cannot take" }

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect
set ::eco_nets [dict size $nets]
