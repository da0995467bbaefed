# Flow timing of the final layout at the sign-off's worst endpoints, one mode and one corner
# a session, on the flow's own extraction
source [file dirname [info script]]/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_wire_values
read_spef $::env(FINAL_SPEF)

# The mode's own constraints, with scan enable held as the mode holds it
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {[info exists ::env(TIMER_HOOK)]} {
  source $::env(TIMER_HOOK)
}
set_propagated_clock [all_clocks]

set out [open $::env(CORRELATION_OUT) w]
set ends [open $::env(CORRELATION_ENDS)]
while {[gets $ends line] >= 0} {
  lassign [split $line \t] side pin
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    set found [get_ports -quiet $pin]
  }
  if {$found eq ""} {
    error "endpoint $pin is not in the design"
  }

  # An endpoint that both clocks reach has a path in each group, and the worst of them counts
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $found -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path ends at $pin"
  }
  puts $out "$side\t$pin\t[format %.2f $worst]"
}
close $ends
close $out

# Stage by stage, the paths named for the record
set fields {capacitance slew input_pin net}
foreach {side pin} $::env(CORRELATION_PATHS) {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    error "path end $pin is not in the design"
  }
  report_checks -path_delay $side -to $found -format full_clock_expanded -fields $fields -digits 2 \
    >> $::env(CORRELATION_OUT).paths
}
