# Slow and fast corners for the stages from the clock tree on
source [file join [file dirname [info script]] common.tcl]

# The fast views lie next to the slow ones in the kit. The SRAMs have a typical view only,
# which both corners read. The fast RVT library has XOR and half-adder arcs that the slow one
# lacks (STA-1111); those cells are timed by the arcs the two share.
proc load_corners {name} {
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  suppress_message ODB 227
  suppress_message ODB 394
  define_corners slow fast
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
  read_db $::build/$name.odb
}

# Functional constraints with the tree built
# The flow leaves test_mode and scan_enable free, so that repair also sees their nets.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::project/constraints/func.sdc
  unset_case_analysis [get_ports {test_mode scan_enable}]
}

# Setup at the slow corner, hold at both
proc report_corners {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup [sta::worst_slack_scene $slow max]
  set setup_total [sta::total_negative_slack_scene_cmd $slow max]
  set hold_slow [sta::worst_slack_scene $slow min]
  set hold_fast [sta::worst_slack_scene $fast min]
  puts [format "%s: setup slow wns %.1f ps tns %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $stage \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_total] [sta::time_sta_ui $hold_slow] [sta::time_sta_ui $hold_fast]]
}
