# Routed hold trim to a floor. On the ECO's extracted wires, every hold cell that keeps the floor
# at FF without it comes out, those at SRAM inputs too, judged one at a time because each one
# taken out changes the timing of the others on its path. The merged nets are routed and
# extracted here, and the rounds that follow put back each cell whose endpoint then falls under
# the floor. The cells taken out are listed with their loads for them.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_parasitics [file dirname $::env(STAGE_IN)]/eco.spef
}
puts "routed: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

global_route -start_incremental
set trimmed_list [open $out/hold_trimmed.tsv w]
puts $trimmed_list "name\tmaster\tx\ty\tloads"
set trimmed 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
  if {[llength [$net getBTerms]] || [get_property $output slack_min] - $delay < $hold_trim_floor} {
    incr kept
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $trimmed_list [join [list $name [[$inst getMaster] getName] $x $y [join $loads " "]] \t]
  remove_buffers $name
  incr trimmed
}
close $trimmed_list
puts "hold cells taken out on extracted wires: $trimmed, kept $kept"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

# Extraction drops the router's patches, so the database is saved first
save_stage hold_trim
extract $out/eco.spef
report_corners $out
