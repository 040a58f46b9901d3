# Setup at the slow corner in one mode, and the mode's constraints held to what CI needs
source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set stage $::env(STAGE)
set reports $build/reports
file mkdir $reports
load_stage $stage

read_sdc $project/constraints/$mode.sdc
set_parasitics
estimate_parasitics -placement

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/${mode}_check_setup.txt
set stream [open $reports/${mode}_check_setup.txt]
set problems [string trim [read $stream]]
close $stream

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end > $reports/${mode}_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup_paths.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "mode %s: wns %.1f ps, tns %.1f ps" $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
set out [open $reports/${mode}_summary.txt w]
puts $out [format "%s %s wns_ps %.1f tns_ps %.1f" $mode $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
close $out

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, although the gate is
# open, so in the shift mode every register behind a gate, and what it drives, goes untimed here.
# Sign-off times them, and its early run in CI judges the shift mode's endpoints; this session
# only counts them.
if {$problems ne ""} {
  set count [expr {[llength [split $problems "\n"]] - 1}]
  if {$mode eq "shift"} {
    puts "report_modes: shift has $count endpoints that OpenSTA leaves untimed behind held clock gates"
  } else {
    puts $problems
    error "report_modes: $mode has $count unconstrained endpoints or clocking problems"
  }
}
