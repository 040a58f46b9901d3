# Kit views and shared settings for every openroad stage
set project [file normalize [file join [file dirname [info script]] ..]]
set build $project/build/flow
set platform $::env(FLOW_HOME)/platforms/asap7
set design synonym_resolver

# LEF: technology, cells of each threshold voltage, SRAMs
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x32.lef]

# Liberty at the slow corner; the cell libraries come first so that the session works in ps and fF
set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend lib_files $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
lappend lib_files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib

proc read_views {} {
  suppress_message STA 1212
  suppress_message ODB 227
  suppress_message ODB 394
  foreach lib $::lib_files {
    read_liberty $lib
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_views
  read_db $::build/$name.odb
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Parasitics estimate: the platform's layer values
proc set_parasitics {} {
  source $::platform/setRC.tcl
}

# SLVT only where repair needs it, and never the cells the platform bars
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */*_ASAP7_75t_SL}]
}

# Signal routing layers
set min_routing_layer M2
set max_routing_layer M7

# Every supply pin on its net, and the grid in one piece
# check_power_grid only follows shapes, so a supply pin left off its net needs this count too.
proc check_supplies {{grid 1}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$loose < 10} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $wanted" }
        incr loose
      }
    }
  }
  if {$loose} { error "supply: $loose supply pins off their nets" }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}
