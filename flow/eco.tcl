# Timing of the ECO database, loaded afresh with its own extraction
# The ECO itself runs in the detailed route stage (flow/eco_edits.tcl), which saves eco.odb and
# eco.spef. This stage reads them back at SS and FF as sign-off will, and fails if the ECO left
# no status.
source [file join [file dirname [info script]] corners.tcl]
set reports $build/reports
if {![file exists $reports/eco_status.txt]} { error "eco: no ECO status from the detailed route stage" }
set stream [open $reports/eco_status.txt]
set eco_status [string trim [read $stream]]
close $stream
if {$eco_status eq "ok"} {
  puts "eco: applied"
} else {
  puts "eco: DROPPED in the detailed route stage ($eco_status)"
}

load_corners eco
read_built_constraints
foreach scene {slow fast} {
  read_spef -corner $scene $build/eco.spef
}
report_corners "eco"
report_clock_means "eco"

# Setup after the reroute
# The reroute of the ECO's nets and its hold buffers move setup at SS by several picoseconds (the
# closure run at 6ed0695 read +6.6 ps on the edits' estimate and -5.9 ps on this extraction, on
# four endpoints behind hold buffers). Threshold swaps on the paths under the setup margin take it
# back on this extraction, and keep every wire, so the routed database needs no new routing.
source [file join [file dirname [info script]] eco_setup.tcl]
set swapped [eco_setup_swaps 6.0]
puts "eco: $swapped cells swapped for setup on the extraction"
if {$swapped} { report_corners "eco after the last setup swaps" }

# Hold after the reroute
# The ECO's edits leave an endpoint under the hold margin without a buffer where its setup slack is
# too small for one, and the reroute moves hold by a few picoseconds more: in the layout run of
# 98a43e8 one such endpoint, a write queue drain address into a back-pointer macro, kept 4.2 ps on
# the edits' estimate and read -0.02 ps at FF at sign-off. Threshold swaps on its path slow it
# without a wire, up to the plan's 8 ps for the chip's flat timing, while setup keeps 6 ps.
set hold_swapped [eco_hold_swaps 8.0 6.0]
puts "eco: $hold_swapped cells swapped for hold on the extraction"
if {$hold_swapped} { report_corners "eco after the hold swaps" }

# Slew after the reroute
# The ECO's edits upsize only buffers, and in the layout run of 8954192 the sign-off read 0.338 ns
# of slew at SS against 0.32 ns on six compare gate pins behind an INVx1 and a collar's bypass flop.
# Their drivers take a faster threshold twin, which keeps every wire, while hold keeps 8 ps at FF.
source [file join [file dirname [info script]] eco_slew.tcl]
set slew_swapped [eco_slew_swaps 8.0]
puts "eco: $slew_swapped cells swapped for slew on the extraction"
if {$slew_swapped} { report_corners "eco after the slew swaps" }
report_design_area
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.txt
save_stage eco

# Shift timing of the ECO database, in a session of its own
exec env STAGE=eco REPORT_ONLY=1 openroad -no_init -exit -threads [thread_count] \
  $project/flow/eco_shift.tcl > $build/logs/eco_shift_report.log 2>@1
puts [exec grep -E "^eco_shift:|in shift:" $build/logs/eco_shift_report.log]
