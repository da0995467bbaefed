# Functional ECO, repair on the routed wires: setup, hold and electrical repair on the new and
# changed nets only. Every other cell and net is held, no cell of the start layout is removed, and
# the start cells are locked while the repair's cells are legalized.
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract $out/routed.spef
}
set block [ord::get_db_block]
set new [eco_insts]
set touched [touched_nets_in]

# Timing of the paths that the ECO made or touched: those into its own registers and into the
# registers whose inputs it moved, and every path through its cells
proc eco_endpoints {} {
  set pins {}
  foreach row [eco_table] {
    lassign $row kind name
    if {$kind eq "register" || $kind eq "join"} {
      set inst [[ord::get_db_block] findInst [eco_name register $name]]
      foreach pin {D SI ENA SE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/$pin"]
        }
      }
    }
  }
  return $pins
}

proc report_eco_timing {file} {
  set report [open $file w]
  puts $report "whole layout: slow setup [corner_slack slow max] ps, fast hold [corner_slack fast min] ps"
  foreach {side corner} {max slow min fast} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -to [eco_endpoints] -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      incr count
    }
    set through ""
    foreach path [find_timing_paths -path_delay $side -corner $corner -through [get_cells [lmap inst [eco_insts] {$inst getName}]] -group_path_count 1 -endpoint_path_count 1] {
      set through [get_property $path slack]
    }
    puts $report [format "%s at %s: %d ECO endpoints, worst %.1f ps; worst path through an ECO cell %s ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner $count $worst [expr {$through eq "" ? "none" : [format %.1f $through]}]]
  }
  close $report
  report_checks -path_delay max -corner slow -to [eco_endpoints] -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $file
  report_checks -path_delay min -corner fast -to [eco_endpoints] -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $file
}

report_eco_timing $out/eco_timing_before.rpt
puts [exec head -3 $out/eco_timing_before.rpt]

# Everything but the new cells and the touched nets is held
set held_cells 0
set held_nets 0
set new_names [dict create]
foreach inst $new {
  dict set new_names [$inst getName] 1
}
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    incr held_cells
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_net_list $net
    incr held_nets
  }
}
puts "held for the repair: $held_cells cells, $held_nets nets"

# The start cells are locked through the repair too, since its own legalization of a new buffer
# moved one of them by a site on the grade
lock_start_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# The repair's cells carry the ECO's prefix, and are legalized with the ECO's cells alone free
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set name "${eco_prefix}repair_[$inst getName]"
    $inst rename $name
    lappend repair_cells $name
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_net_list {
  $net setDoNotTouch 0
}
detailed_placement
release_start_cells
check_placement -verbose

# Nets that the repair changed lose their wires too
foreach name $repair_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
finish_incremental_route $out "ECO repair: [llength $repair_cells] cells added"

set list [open $out/repair_cells.txt w]
puts $list [join $repair_cells \n]
close $list
save_touched_nets $touched

# Extraction drops the router's patches, so the database is saved first
save_stage eco_repair
extract $out/eco_repair.spef
report_eco_timing $out/eco_timing_after.rpt
puts [exec head -3 $out/eco_timing_after.rpt]
report_corners $out
