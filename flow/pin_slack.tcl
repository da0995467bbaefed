# Worst setup slack at the slow corner and hold slack at the fast corner through each named pin
# or at each named output port, in one mode, from the final layout's parasitics
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# In functional mode scan enable is held low, as the sign-off holds it
if {$::env(PIN_SLACK_MODE) eq "func"} {
  set ::egc_scan_en_free 0
  proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::env(TIMER_HOOK)]} {
      source $::env(TIMER_HOOK)
    }
  }
} else {
  proc read_constraints {} {
    read_sdc $::env(SHIFT_SDC_FILE)
    if {[info exists ::env(TIMER_HOOK)]} {
      source $::env(TIMER_HOOK)
    }
  }
}
load_corners {
  read_parasitics $::env(PIN_SLACK_SPEF)
}

proc worst {kind corner through} {
  if {[string match port:* $through]} {
    set paths [find_timing_paths -to [get_ports [string range $through 5 end]] -path_delay $kind -corner $corner]
  } else {
    set paths [find_timing_paths -through [get_pins $through] -path_delay $kind -corner $corner]
  }
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(PIN_SLACK_OUT) w]
puts $out "# pin or port\tsetup slow\thold fast (ps, mode $::env(PIN_SLACK_MODE), written by flow/pin_slack.tcl)"
foreach item [split [string trim [read [open $::env(PIN_SLACK_LIST)]]] \n] {
  puts $out "$item\t[worst max slow $item]\t[worst min fast $item]"
}
close $out
