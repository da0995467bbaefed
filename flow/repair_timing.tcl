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

# Where the settings ask for it, an output port gets a buffer between its net and the pin alone,
# and the wire from that buffer to the pin is kept from the later repairs. The top then sees one
# pin on each net and a driver that loads nothing else. A buffer on the whole net, as below, would
# also drive the other loads of the net, such as the logic behind a chain's last flop.
proc own_port_buffer {bterm x y} {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] own_port_buffer_$name]

  # The pin's net keeps the pin's name, as readers of the DEF take a net of that name for the pin
  if {[$net getName] eq [$bterm getName]} {
    $net rename own_port_in_$name
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  set_dont_touch [get_nets [$port_net getName]]
}
set own_outputs [expr {[info exists port_own_driver] && $port_own_driver}]

set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk cfg_clk}} {
    continue
  }
  set cells [$net getITerms]
  lassign [$bterm getFirstPinLocation] found x y
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $cells] == 1 && [string match BUF* [master_of [lindex $cells 0]]]} {
      continue
    }
  } else {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || [string match TIE* [master_of $driver]]} {
      continue
    }
    if {[llength $cells] == 1 && [string match BUF* [master_of $driver]] && [llength [$net getBTerms]] == 1} {
      continue
    }
    if {$own_outputs} {
      own_port_buffer $bterm $x $y
      incr buffered
      continue
    }
  }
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
