# Synthesis of egc at the slow corner
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)

# Registers must pair by name with the RTL for the sign-off checks, so none is merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# The accumulator file is built as a module of its own, so that its gates keep the u_acc
# prefix for the register-file report.
set_keep_hierarchy egc_acc

# Sources
read_rtl -top egc {*}$::env(RTL_FILES)
link_design egc

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Results
write_netlist -flat -paths $out/egc.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -format full > $out/paths.rpt
report_memories > $out/memories.rpt
