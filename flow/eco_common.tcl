# Shared parts of the functional ECO's stages: the list of copied cells and the locks around each
# legalization
source [file dirname [info script]]/common.tcl

set eco_prefix "eco_$::env(ECO_NAME)_"

# Cells and registers that the netlist comparison lists, by their names in the database
proc eco_table {} {
  set rows {}
  set table [open $::env(ECO_CELLS)]
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    lappend rows [split $line \t]
  }
  close $table
  return $rows
}

# Registers keep their synthesized names, with the brackets escaped as the database holds them
proc eco_name {kind name} {
  if {$kind eq "register"} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  }
  return $::eco_prefix[string trim $name _]
}

# Every cell that the ECO has added so far: the copied ones and those of the later stages, which
# all carry the prefix
proc eco_insts {} {
  set block [ord::get_db_block]
  set found {}
  foreach row [eco_table] {
    lassign $row kind name
    if {$kind eq "register" || $kind eq "cell"} {
      set inst [$block findInst [eco_name $kind $name]]
      if {$inst ne "NULL"} {
        lappend found $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $::eco_prefix* [$inst getName]] && [lsearch -exact $found $inst] < 0} {
      lappend found $inst
    }
  }
  return $found
}

# Start cells are held while the new ones are legalized, and released afterwards
proc lock_start_cells {} {
  set ::held {}
  set new [dict create]
  foreach inst [eco_insts] {
    dict set new $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held $inst
    }
  }
}

proc release_start_cells {} {
  foreach inst $::held {
    $inst setPlacementStatus PLACED
  }
  set ::held {}
}

# Nets whose wires the route stage must make anew, kept beside each stage's database
proc touched_nets_in {} {
  set file [file dirname $::env(STAGE_IN)]/touched_nets.txt
  if {![file exists $file]} {
    return {}
  }
  set names [split [string trim [read [open $file]]] \n]
  return [lsearch -all -inline -not -exact $names ""]
}

proc save_touched_nets {names} {
  set file [open $::env(STAGE_OUT)/touched_nets.txt w]
  puts $file [join [lsort -unique $names] \n]
  close $file
}

# Location of an instance's centre, in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# End of an incremental route: the changed nets are routed globally, and in detail only if no
# gcell edge is over capacity
proc finish_incremental_route {out what} {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "$what, $overflow gcell edges over capacity"
  if {$overflow > 0} {
    error "detailed routing would start from $overflow gcell edges over capacity"
  }
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
  check_antennas -report_file $out/antenna.rpt
}
