# Routed ECO: repair of the last violations on extracted timing, then an incremental route
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract $out/routed.spef
}
puts "routed: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/setup_paths_before.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/hold_paths_before.rpt

# Repair, and route again only the nets that it touched
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Where the settings ask for it, hold cells that the extracted wires show to be unneeded come out
# last: a cell goes when the hold slack through it, less its own delay, keeps the hold margin and
# a guard. Taking one out changes the timing of the others on its path, so they are judged one at
# a time. The merged nets have no extracted wires until they are routed again, which reads their
# paths early and errs on the safe side for hold, so nothing is repaired after this. That does not
# hold at an SRAM input, whose hold time grows with the slew of the longer wire, so hold cells that
# drive an SRAM pin stay.
proc drives_macro {inst} {
  foreach iterm [[$inst findITerm Y] getNet] {
    foreach load [$iterm getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

if {[info exists hold_trim_guard]} {
  set floor [expr {$hold_margin + $hold_trim_guard}]
  set trimmed 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch] || [drives_macro $inst]} {
      continue
    }
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {[get_property $output slack_min] - $delay >= $floor} {
      remove_buffers $name
      incr trimmed
    } else {
      incr kept
    }
  }
  puts "hold cells taken out on extracted wires: $trimmed, kept $kept; fast hold [corner_slack fast min]"
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

# Extraction drops the router's patches, so the database is saved first
save_stage eco
extract $out/eco.spef
report_corners $out
