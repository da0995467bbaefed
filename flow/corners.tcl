# Slow and fast corners in one session, for repair and reports behind the clock tree
proc load_corners {{parasitics {}}} {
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
  read_wire_values
  set_wire_rc -clock -layer $::clock_wire_layer

  # The port budgets take as reference the register nearest the mean clock arrival, so the
  # wires must be known before the constraints are read.
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# One SPEF for both corners, since the kit has one set of extraction rules
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_parasitics $spef
}

# Worst slack of one corner over every path group
proc corner_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  format %.1f $worst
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
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/setup_paths.rpt
  report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_clock_skew -digits 1 > $out/clock_skew.rpt
}
