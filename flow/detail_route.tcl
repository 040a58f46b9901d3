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
# Each corner reads the extraction for itself, or the fast corner keeps the slow one's.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
read_built_constraints
foreach scene {slow fast} {
  read_spef -corner $scene $build/detail_route.spef
}
report_corners "detail route"
# Skew and insertion delay by corner
# report_clock_skew -clocks fails in this OpenSTA, so each report covers both clocks.
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/detail_route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/detail_route_hold_paths.txt
