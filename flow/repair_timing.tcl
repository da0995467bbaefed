# Setup repair at the slow corner and hold repair at the fast one, behind the clock tree
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set out $::env(STAGE_OUT)
puts "before repair: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

# A buffer at every port that meets logic or several loads directly, so that the outside sees
# one known pin. They are kept from the later repairs, which would take out those on paths
# with slack to spare, such as the resets. The clock ports have their trees already, and
# outputs tied to a constant never switch.
proc port_buffer {net x y} {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk cfg_clk}} {
    continue
  }
  set cells [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $cells] == 1 && [string match BUF* [master_of [lindex $cells 0]]]} {
      continue
    }
  } else {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || [string match TIE* [master_of $driver]]} {
      continue
    }
    if {[llength $cells] == 1 && [string match BUF* [master_of $driver]]} {
      continue
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  port_buffer $net $x $y
  incr buffered
}
puts "ports buffered: $buffered"
detailed_placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $out

save_stage repair_timing
