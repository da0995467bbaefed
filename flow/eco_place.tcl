# Functional ECO, placement: the new cells go into free sites beside the logic that they join,
# with every start cell locked, and none in the accumulator file's region
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]

# Fillers and decaps make way, and are listed so that the fill stage can put back those that
# still fit where they were
set list [open $::env(STAGE_OUT)/fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_masters $master] < 0} {
    continue
  }
  puts $list "[$inst getName] $master [join [$inst getLocation]] [$inst getOrient]"
  odb::dbInst_destroy $inst
  incr fillers
}
close $list

# Accumulator file's region: the 10 um bins of the register-file report that hold any of its cells
set bin [microns 10.0]
set region [dict create]
foreach inst [$block getInsts] {
  if {![string match $regfile_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row * $bin < [$box yMax]} {incr row} {
      dict set region $column,$row 1
    }
  }
}
puts "accumulator file region: [dict size $region] bins of 10 um"

proc in_region {x y} {
  dict exists $::region [expr {int($x) / $::bin}],[expr {int($y) / $::bin}]
}

# Start points: each new cell at the mean of the placed cells that it connects to, repeated so
# that cells which connect only to new ones settle between them
set new [eco_insts]
set seeded [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new $neighbour] >= 0} {
          if {![dict exists $seeded $neighbour]} {
            continue
          }
          lassign [dict get $seeded $neighbour] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set seeded $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Out of the accumulator file's region, into the nearest bin outside it
set die [$block getDieArea]
set moved_out 0
foreach inst $new {
  if {![dict exists $seeded $inst]} {
    error "no placed neighbour for [$inst getName]"
  }
  lassign [dict get $seeded $inst] x y
  if {[in_region $x $y]} {
    set best ""
    for {set ring 1} {$ring < 20 && $best eq ""} {incr ring} {
      set nearest ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          set try_x [expr {$x + $dx * $bin}]
          set try_y [expr {$y + $dy * $bin}]
          if {$try_x < [$die xMin] || $try_y < [$die yMin] || $try_x > [$die xMax] || $try_y > [$die yMax] || [in_region $try_x $try_y]} {
            continue
          }
          set distance [expr {abs($dx) + abs($dy)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best [list $try_x $try_y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no bin outside the accumulator file's region near [$inst getName]"
    }
    lassign $best x y
    dict set seeded $inst $best
    incr moved_out
  }
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The region's bins are blocked while the new cells are legalized
set blockages {}
foreach key [dict keys $region] {
  lassign [split $key ,] column row
  lappend blockages [odb::dbBlockage_create $block [expr {$column * $bin}] [expr {$row * $bin}] \
    [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
}

# Legalization of the new cells alone
lock_start_cells
detailed_placement
release_start_cells
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Each input that joins a base net takes the branch of that net's buffer tree whose driver is
# nearest, since the comparison names the net by the gate that drives it in the synthesis and
# the layout has since buffered it. Pairs of inverters count as buffers.
proc buffered {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc tree_nets {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || ![buffered [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    if {!$inverted} {
      lappend nets $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif {[string match INV* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $nets
}

set new_names [dict create]
foreach inst $new {
  dict set new_names [$inst getName] 1
}
set touched [touched_nets_in]
set retapped 0
foreach inst $new {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match $eco_prefix* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate [tree_nets $net] {
      lassign [net_driver $candidate] kind driver
      if {$kind ne "cell"} {
        continue
      }
      lassign [centre [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched [$net getName] [$best getName]
      incr retapped
    }
  }
}
puts "inputs moved to a nearer branch of a buffered base net: $retapped"

# Where they went
set inside 0
set far 0
set report [open $::env(STAGE_OUT)/placement.txt w]
foreach inst $new {
  lassign [dict get $seeded $inst] seed_x seed_y
  lassign [centre $inst] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]]
  set box [$inst getBBox]
  if {[in_region [$box xMin] [$box yMin]] || [in_region [$box xMax] [$box yMax]] || [in_region [$box xMin] [$box yMax]] || [in_region [$box xMax] [$box yMin]]} {
    incr inside
  }
  if {$distance > 10.0} {
    incr far
  }
  puts $report [format "%s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance]
}
close $report
puts "ECO placement: [llength $new] cells, $fillers fillers taken out, $moved_out start points moved out of the accumulator file's region, $far legalized more than 10 um from their start point"
if {$inside} {
  error "$inside new cells in the accumulator file's region"
}

save_touched_nets $touched
save_stage eco_place
