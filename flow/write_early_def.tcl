# Placed layout as DEF, for the early sign-off run and the own checks
source [file dirname [info script]]/common.tcl

load_stage
write_def $::env(STAGE_OUT)/egc_placed.def
save_stage write_early_def
