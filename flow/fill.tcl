# Filler cells in every gap of the rows, tied to the supplies
source [file dirname [info script]]/common.tcl

load_stage

filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage fill
