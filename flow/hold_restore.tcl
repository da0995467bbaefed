# One round of the routed hold trim's check: on the extracted wires of the last route, every
# endpoint under the floor at FF gets back the cells taken out on its path, and the touched nets
# are routed again. A round that finds nothing to put back marks the layout settled.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_parasitics $::env(RESTORE_SPEF)
}
set block [ord::get_db_block]

# Cells still out, and the load pins that each drove, as the timer names them
set removed [dict create]
set cell_of_load [dict create]
set trimmed_list [open $::env(HOLD_TRIMMED)]
gets $trimmed_list
while {[gets $trimmed_list line] >= 0} {
  lassign [split $line \t] name master x y loads
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set loads [split $loads " "]
  dict set removed $name [list $master $x $y $loads]
  foreach load $loads {
    dict set cell_of_load [string map {\\ {}} $load] $name
  }
}
close $trimmed_list

set floor $hold_trim_floor
set back {}
set report [open $out/restore.txt w]
puts $report "# endpoint slack_ps cells_put_back (fast corner, endpoints under $floor ps)"
set under 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= $floor} {
    continue
  }
  incr under
  set found {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $cell_of_load $pin]} {
      lappend found [dict get $cell_of_load $pin]
    }
  }
  puts $report [format "%s %.1f %s" [get_full_name [get_property $path endpoint]] $slack [join $found ,]]
  lappend back {*}$found
}
set back [lsort -unique $back]
puts "endpoints under $floor ps at FF: $under; cells to put back: [llength $back]; cells still out: [dict size $removed]"
puts $report "# cells still out before this round: [dict size $removed], put back: [llength $back]"
close $report

if {[llength $back] == 0} {
  close [open $out/settled w]
  exit
}

# A cell goes back where it stood, on the pins it drove, under its own name. One whose loads
# include a cell still out waits for a later round.
global_route -start_incremental
set restored 0
foreach name $back {
  lassign [dict get $removed $name] master x y loads
  set ready 1
  foreach load $loads {
    if {[$block findITerm $load] eq "NULL"} {
      set ready 0
    }
  }
  if {!$ready} {
    continue
  }
  insert_buffer -load_pins $loads -buffer_cell $master \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_back -net_name hold_back_net
  foreach inst [$block getInsts] {
    if {[string match hold_back* [$inst getName]]} {
      $inst rename $name
    }
  }
  incr restored
}
puts "cells put back: $restored"
if {$restored == 0} {
  error "no cell on the paths under the floor could be put back"
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/antenna.rpt

# Extraction drops the router's patches, so the database is saved first
save_stage hold_restore
extract $out/eco.spef
report_corners $out
