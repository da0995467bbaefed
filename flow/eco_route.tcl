# Functional ECO, routing: the nets that the earlier stages touched lose their wires and are routed
# again, globally in an incremental session and then in detail. Every other wire stays.
source [file dirname [info script]]/eco_common.tcl

load_stage
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The edits were made in earlier sessions, so each touched net is disconnected from one pin and
# connected again, which puts it on the incremental route's list
global_route -start_incremental
set rerouted 0
foreach name [touched_nets_in] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  incr rerouted
}
finish_incremental_route $out "ECO route: $rerouted nets routed again"

set list [open $out/rerouted_nets.txt w]
puts $list [join [lsort [touched_nets_in]] \n]
close $list
save_touched_nets [touched_nets_in]
save_stage eco_route
