# Routed ECO: repair of the last violations on extracted timing, then an incremental route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract $out/routed.spef
}
puts "routed: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/setup_paths_before.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/hold_paths_before.rpt

# Repair, and route again only the nets that it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

# Extraction drops the router's patches, so the database is saved first
save_stage eco
extract $out/eco.spef
report_corners $out
