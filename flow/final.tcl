# Final database, DEF and netlist for sign-off, and the timing of the final layout
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners
set out $::env(STAGE_OUT)

# Written before extraction, which drops the router's patches
save_stage final
write_def $out/egc.def
write_verilog $out/egc.v

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/egc.spef
read_spef $out/egc.spef
report_corners $out
