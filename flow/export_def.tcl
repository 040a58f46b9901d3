# DEF of the placed block for the layout picture
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE)
write_def $build/$::env(STAGE).def
