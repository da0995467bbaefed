# Slow and fast corners in one session, for repair and reports behind the clock tree
proc load_corners {} {
  define_corners slow fast
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(STAGE_IN)

  # Port budgets count from the mean arrival of the built tree
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Worst slack of one corner, from its worst path
proc corner_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  format %.1f [get_property $path slack]
}

# Slack, TNS and limits at each corner
proc report_corners {out} {
  set summary [open $out/summary.rpt w]
  foreach corner {slow fast} {
    puts $summary "$corner setup [corner_slack $corner max] hold [corner_slack $corner min]"
  }
  close $summary
  report_tns -max -digits 1 >> $out/summary.rpt
  report_tns -min -digits 1 >> $out/summary.rpt
  report_design_area >> $out/summary.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_clock_skew -digits 1 > $out/clock_skew.rpt
}
