# Final database, DEF and netlist for sign-off, and the timing of the final layout
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# Written before extraction, which drops the router's patches
set out $::env(STAGE_OUT)
load_corners {
  save_stage final
  write_def $out/egc.def
  write_verilog $out/egc.v
  extract $out/egc.spef
}
report_corners $out
