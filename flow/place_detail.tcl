# Detailed placement and the placed reports
source [file dirname [info script]]/common.tcl

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $::env(STAGE_OUT)

# Slew, load and fanout repair, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# Timing at the slow corner on placement estimates, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_worst_slack -max -digits 1 > $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_verilog $out/egc_placed.v
save_stage place_detail
