# Setup slack of every endpoint of a stage's database at the slow corner, one line each
source [file dirname [info script]]/common.tcl

read_libraries
read_db $::env(STAGE_IN)
read_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Behind the tree the clocks are propagated, and the port budgets need the wires first
set propagated [expr {[info exists ::env(UNIT_SLACK_PROPAGATED)] && $::env(UNIT_SLACK_PROPAGATED)}]
if {$propagated} {
  set_wire_rc -clock -layer $clock_wire_layer
}
if {[info exists ::env(UNIT_SLACK_SPEF)]} {
  read_spef $::env(UNIT_SLACK_SPEF)
} else {
  estimate_parasitics -placement
}
if {$propagated} {
  set ::clock_tree_built 1
}
read_constraints
if {$propagated} {
  set_propagated_clock [all_clocks]
}

set out $::env(UNIT_SLACK_OUT)
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 1 > $out/endpoints.rpt
report_worst_slack -max -digits 1 > $out/worst.rpt
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -from [all_inputs] -digits 1 > $out/from_inputs.rpt
