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

# Every endpoint timed and every clock pin clocked, or the flow stops. The reset synchronizers'
# first stages are reached only by the one-period bound on the asynchronous reset pins.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set gaps {}
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {![string match {u_*_reset_sync.stage1*/D} $line]} {
    lappend gaps $line
  }
}
close $report
if {[llength $gaps] > 0} {
  error "constraint gaps after placement: [lrange $gaps 0 9]"
}

write_verilog $out/egc_placed.v
save_stage place_detail
