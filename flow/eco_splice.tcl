# Metal-only ECO, routing that keeps the wires: each touched net gets the paths that the splice
# kept or moved onto it, and the router joins what is still open from those wires. Every other
# wire stays.
source [file dirname [info script]]/eco_common.tcl

load_stage
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The held layers are left out of the global route, so that the nets still open are joined
# below them
set top_layer $::env(ECO_TOP_LAYER)
set eco_layers [lindex [split $signal_layers -] 0]-$top_layer
set_routing_layers -signal $eco_layers -clock $eco_layers
set_global_routing_layer_adjustment $eco_layers $route_adjustment

# Paths are written as in DEF: a layer, then points, vias and patch rectangles
proc rebuild_wire {name paths} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "splice: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $paths] == 0} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  encode_paths $encoder $paths
}

proc append_wire {name paths} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "splice: no wire of net $name to append to"
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  encode_paths $encoder $paths
}

proc encode_paths {encoder paths} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
    foreach item [lrange $path 1 end] {
      switch -- [lindex $item 0] {
        point {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $item 1]]
            if {$via eq "NULL"} {
              error "splice: no via [lindex $item 1]"
            }
            $encoder addVia $via
          }
        }
      }
    }
  }
  $encoder end
  incr ::rebuilt
}

# The wires are spliced ahead of the incremental session: a net whose wire changes inside it is
# routed globally again, and the detailed route then drops what its new guides leave out
set rebuilt 0
source $::env(SPLICE_WIRES)
global_route -start_incremental

# The edits were made in an earlier session, so each net that is still open is disconnected
# from one pin and connected again, which puts it on the incremental route's list. A net that
# the splice joined whole stays off it, so the router keeps its wires.
set rerouted 0
set file [open $::env(SPLICE_OPEN)]
set open_nets [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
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
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "ECO route: $rebuilt wires spliced, $rerouted open nets on the incremental route's list, $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "detailed routing would start from $overflow gcell edges over capacity"
}

# The detailed route takes the flow's layers again: with a lower top layer it would route anew
# every net that has wire above it. Instead the held layers' free space near the open nets is
# blocked for this run alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set keep_outs {}
proc keep_out {layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  lappend ::keep_outs [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2]
}
source $::env(SPLICE_KEEPOUT)
puts "ECO route: [llength $keep_outs] blockages on the held layers"
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $out/antenna.rpt

set list [open $out/rerouted_nets.txt w]
puts $list [join [lsort [touched_nets_in]] \n]
close $list
save_touched_nets [touched_nets_in]
save_stage eco_splice
