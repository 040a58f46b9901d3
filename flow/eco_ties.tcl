# Tie cells next to their loads, on the routed database after the timing ECO
# Synthesis leaves one tie cell for the whole block, and its net reaches the constant bank bits of
# the lookup registers in several banks. In the layout run at 15b3ae6 that net was routed across
# the die and read 0.393 ns of slew at SS on a register's D pin against 0.32 ns (sign-off
# electrical, 7 pins in every mode and corner). Each load beyond the one nearest the tie cell gets
# a tie cell of its own beside it; only the new cells are legalized, the old tie net loses its
# wires, and the router takes the changed nets. A router stop or a marker leaves the database as
# the ECO stage left it, and the stage says so.
source [file join [file dirname [info script]] common.tcl]
load_stage eco
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# tie cells and their loads
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)x1_ASAP7} [[$inst getMaster] getName]]} { lappend ties $inst }
}
if {![llength $ties]} { error "eco_ties: no tie cell in the database" }

proc distance {a b} {
  set la [$a getLocation]
  set lb [$b getLocation]
  return [expr {abs([lindex $la 0] - [lindex $lb 0]) + abs([lindex $la 1] - [lindex $lb 1])}]
}

global_route -start_incremental
set status {}
foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }

set added {}
set count 0
foreach tie $ties {
  set master [$tie getMaster]
  set out NULL
  foreach t [$tie getITerms] {
    if {[$t isOutputSignal]} { set out $t }
  }
  if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
  set net [$out getNet]
  set loads {}
  foreach t [$net getITerms] {
    if {$t ne $out} { lappend loads [list [distance $tie [$t getInst]] $t] }
  }
  set loads [lsort -integer -index 0 $loads]
  puts "eco_ties: [$tie getName] ([$master getName]) on [$net getName] with [llength $loads] loads"
  foreach entry [lrange $loads 1 end] {
    set load [lindex $entry 1]
    set inst [$load getInst]
    incr count
    set name eco_tie_$count
    set new [odb::dbInst_create $block $master $name]
    set location [$inst getLocation]
    $new setLocation [lindex $location 0] [lindex $location 1]
    $new setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $new_net
    foreach t [$new getITerms] {
      if {[$t isOutputSignal]} { $t connect $new_net }
    }
    lappend added $new
    puts "eco_ties: $name beside [$inst getName]/[[$load getMTerm] getName], [expr {[lindex $entry 0] / 1000.0}] um from the shared tie"
  }
  if {[llength $loads] > 1} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco_ties: $count tie cells added"

# Only the new cells move
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
check_placement -verbose
global_connect
global_route -end_incremental

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set eco_status ok
if {$count} {
  if {[catch {detailed_route -output_drc $reports/eco_ties_drc.rpt -verbose 1} message]} {
    set eco_status "router stopped: $message"
  } else {
    set markers [drt::detailed_route_num_drvs]
    puts "eco_ties: $markers router markers"
    if {$markers} {
      set eco_status "$markers router markers"
    } elseif {![design_is_routed]} {
      set eco_status "unrouted nets"
    }
  }
}
if {$eco_status eq "ok"} {
  check_supplies
  save_stage eco_ties
  puts "eco_ties: applied"
} else {
  puts "eco_ties: DROPPED ($eco_status), the database of the ECO stage goes on"
  file copy -force $build/eco.odb $build/eco_ties.odb
}
