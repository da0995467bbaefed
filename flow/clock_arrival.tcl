# Mean clock arrival at the registers of the final layout, at one corner
set_thread_count $::env(THREADS)
set out $::env(CLOCK_ARRIVAL_OUT)
file mkdir $out

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The layout tool writes its databases in a newer schema than OpenROAD reads, so the session
# takes the final DEF, which the final stage writes from the same database.
read_def $::env(FINAL_DEF)

# Extraction. The via resistances come from the kit's wire values, because without them the
# extracted tree read release 1.7's core_clk 6.9 ps early at SS (run 042).
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/egc.spef
read_spef $out/egc.spef

# The constraints place their port budgets at the mean arrival, so they are read behind the
# built tree and the wires, as the final stage reads them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Mean of each clock
set corner $::env(CLOCK_ARRIVAL_CORNER)
set report [open $out/arrival.tsv w]
puts $report "clock\tcorner\tregisters\tmean_ps"
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "$clock: expected one corner's mean arrival, found [dict size $means]"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  set line [format "%s\t%s\t%d\t%.1f" $name $corner [dict size $pins] $mean]
  puts $report $line
  puts $line
}
close $report
