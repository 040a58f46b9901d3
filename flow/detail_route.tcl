# Detailed routing, then timing on extracted parasitics at SS and FF
source [file join [file dirname [info script]] corners.tcl]
load_corners global_route
if {![grt::have_routes]} { error "detail_route: global_route.odb holds no global routes" }

set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -output_maze $build/logs/detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

puts "detail_route: [drt::detailed_route_num_drvs] violations"
if {![design_is_routed]} { error "detail_route: unrouted nets remain" }

# The database goes out before extraction, which drops the router's patches.
save_stage detail_route

# Timing on extracted parasitics
# The extraction runs in a session of its own, so that this one keeps the router's patches for
# the ECO below. Each corner reads the extraction for itself, or the fast corner keeps the slow
# one's.
exec env STAGE=detail_route openroad -no_init -exit -threads [thread_count] \
  $project/flow/extract.tcl > $build/logs/detail_route_extract.log 2>@1
read_built_constraints
foreach scene {slow fast} {
  read_spef -corner $scene $build/detail_route.spef
}
report_corners "detail route"
report_clock_means "detail route"
# Skew and insertion delay by corner
# report_clock_skew -clocks fails in this OpenSTA, so each report covers both clocks.
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/detail_route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/detail_route_hold_paths.txt

# Timing ECO on the routed block
# It runs in this session, which keeps the router's state. The router still takes up every net
# again, but in about half the time of a session that loads the routed database. If the edits
# fail or leave router markers, the routed database goes on without them and the stage says so.
# The shift mode's part is planned in a session of its own, since this one holds the
# functional constraints.
# The router can stop with DRT-1231 (a pin without access point) on a net that the edits did not
# touch: on the rerun's routed database with 561 hold buffers it stopped on the scan enable pin of
# a tracker flop. The pins are read from the router's own output; the wires of their nets are
# taken up too and the router runs again, three times at most.
proc eco_route {reports} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return ok }
    set pins {}
    foreach line [split $output \n] {
      if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    if {![llength $pins] || $attempt == 4} { return "router stopped: $message" }
    set taken 0
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { return "router stopped on $pin, which is not in the database" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "router stopped on $pin, which has no net" }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco: router stopped on [llength $pins] pins without access point ([join $pins {, }]); $taken of their nets lose their wires, attempt [expr {$attempt + 1}]"
  }
}

set eco_status ok
file delete $reports/eco_shift_plan.tcl
if {[catch {exec env STAGE=detail_route openroad -no_init -exit -threads [thread_count] \
    $project/flow/eco_shift.tcl > $build/logs/eco_shift.log 2>@1} message]} {
  set eco_status "shift plan failed: [lindex [split $message \n] end]"
} elseif {[catch {source $project/flow/eco_edits.tcl} message]} {
  set eco_status "edits failed: $message"
} elseif {$::eco_nets} {
  if {[catch {eco_route $reports} eco_status]} { set eco_status "router stopped: $eco_status" }
  if {$eco_status eq "ok"} {
    set markers [drt::detailed_route_num_drvs]
    puts "eco: $markers router markers"
    if {$markers} {
      set eco_status "$markers router markers"
    } elseif {![design_is_routed]} {
      set eco_status "unrouted nets"
    }
  }
}
set stream [open $reports/eco_status.txt w]
puts $stream $eco_status
close $stream
if {$eco_status ne "ok"} {
  puts "eco: DROPPED ($eco_status), the routed database goes on without it"
  file copy -force $build/detail_route.odb $build/eco.odb
  file copy -force $build/detail_route.spef $build/eco.spef
} else {
  global_connect
  check_supplies
  save_stage eco
  exec env STAGE=eco openroad -no_init -exit -threads [thread_count] \
    $project/flow/extract.tcl > $build/logs/eco_extract.log 2>@1
}
