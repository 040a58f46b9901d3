# Extraction of one saved stage, in a session of its own
source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
