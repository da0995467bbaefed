# Hand-off views of the final layout, one step a session (VIEW_STEP)
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set step $::env(VIEW_STEP)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Timing steps read one corner's libraries alone, because with both loaded the fast view
# takes the slow clock-to-output delays.
set libs $::env(LIB_FILES)
if {[string match *_fast $step]} {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints of a mode behind the built tree. The timing views leave out the input drivers,
# which would otherwise count the slow BUFx2 into every arc of the model.
proc read_mode {sdc drivers} {
  set ::clock_tree_built 1
  if {[info exists ::env(TIMER_HOOK)]} {
    source $::env(TIMER_HOOK)
  }
  if {$drivers} {
    read_sdc $sdc
    return
  }
  set copy $::env(STAGE_OUT)/[file rootname [file tail $sdc]]_no_drivers.sdc
  set input [open $sdc]
  set output [open $copy w]
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $copy
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
}

# The netlist for the top's tools leaves out the cells that only fill the rows
switch $step {
  lef_netlist {
    write_abstract_lef -bloat_occupied_layers $out/egc.lef
    write_verilog -remove_cells [concat $filler_masters $tap_master] $out/egc_logic.v
    read_mode $::env(FLOW_SDC) 1
    write_sdc -map_hpins $out/egc_func.sdc
  }
  sdc_shift {
    read_mode $::env(SHIFT_SDC_FILE) 1
    write_sdc -map_hpins $out/egc_shift.sdc
  }
  liberty_func_slow - liberty_func_fast - liberty_shift_slow - liberty_shift_fast {
    lassign [split $step _] - mode corner
    extract $out/egc_$corner.spef
    read_mode [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC_FILE)}] 0
    write_timing_model -library_name egc_${mode}_$corner $out/egc_${mode}_$corner.lib
  }
}
