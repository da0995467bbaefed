# Spare cell groups for metal-only changes, placed after global placement
source [file dirname [info script]]/common.tcl

load_stage
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(STAGE_OUT)

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Overlap of two boxes
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# Areas that no group may come near: macros with their halos, the keep-out, hard blockages and
# the 10 um bins that hold the accumulator file's cells (the bins of its density limit)
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend avoid [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
  }
}
lappend avoid [list [expr {$core_x2 - $keepout_size}] [expr {$core_y2 - $keepout_size}] $core_x2 $core_y2]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend avoid [box_um [$blockage getBBox]]
  }
}

set bin 10.0
set file_bins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set match 0
  foreach pattern $regfile_cells {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
    for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
      dict set file_bins "$column,$row" 1
    }
  }
}
foreach key [dict keys $file_bins] {
  lassign [split $key ,] column row
  lappend avoid [list [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
}
puts "spare cells: [dict size $file_bins] accumulator file bins and [llength $avoid] areas in all kept clear"

# A group is 5.8 um wide in one row
set group_width 0.0
foreach master $spare_masters {
  set group_width [expr {$group_width + [um [[$db findMaster $master] getWidth]]}]
}

proc free_point {x y} {
  global avoid spare_clearance core_x1 core_y1 core_x2 core_y2 group_width row_height
  set margin $spare_clearance
  set box [list [expr {$x - $group_width / 2 - $margin}] [expr {$y - $row_height / 2 - $margin}] \
    [expr {$x + $group_width / 2 + $margin}] [expr {$y + $row_height / 2 + $margin}]]
  lassign $box x1 y1 x2 y2
  if {$x1 < $core_x1 || $x2 > $core_x2 || $y1 < $core_y1 || $y2 > $core_y2} {
    return 0
  }
  foreach area $avoid {
    if {[overlaps $box $area]} {
      return 0
    }
  }
  return 1
}

# Grid groups on core_clk
set points {}
for {set y [expr {$core_y1 + $spare_pitch / 2}]} {$y < $core_y2} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x1 + $spare_pitch / 2}]} {$x < $core_x2} {set x [expr {$x + $spare_pitch}]} {
    if {[free_point $x $y]} {
      lappend points [list grid core_clk $x $y]
    }
  }
}
puts "spare cells: [llength $points] grid groups"

# Unit groups: at the free points nearest to the centre of the unit's cells that lie within a few
# um of one of them, at least a group's width apart
foreach {unit clock count patterns} $spare_units {
  set places {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend places [list [um $x] [um $y]]
        break
      }
    }
  }
  if {![llength $places]} {
    error "spare unit $unit matches no cell"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set centre_x [expr {$sum_x / [llength $places]}]
  set centre_y [expr {$sum_y / [llength $places]}]
  set candidates {}
  for {set dy -30.0} {$dy <= 30.0} {set dy [expr {$dy + 1.08}]} {
    for {set dx -30.0} {$dx <= 30.0} {set dx [expr {$dx + 1.0}]} {
      set x [expr {$centre_x + $dx}]
      set y [expr {$centre_y + $dy}]
      if {![free_point $x $y]} {
        continue
      }
      set nearest 1e9
      foreach place $places {
        lassign $place cell_x cell_y
        set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y))}]
      }
      if {$nearest <= $spare_unit_distance / 2} {
        lappend candidates [list [expr {hypot($dx, $dy)}] $x $y]
      }
    }
  }
  set taken {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set clear 1
    foreach point [concat $points $taken] {
      lassign $point kind other_clock other_x other_y
      if {abs($x - $other_x) < $group_width + 1.0 && abs($y - $other_y) < 1.0} {
        set clear 0
      }
    }
    if {$clear} {
      lappend taken [list $unit $clock $x $y]
    }
    if {[llength $taken] == $count} {
      break
    }
  }
  if {[llength $taken] < $count} {
    error "spare unit $unit: only [llength $taken] of $count groups find room near its cells"
  }
  puts [format "spare cells: %d groups for %s, %d cells centred at %.1f, %.1f um" $count $unit [llength $places] $centre_x $centre_y]
  lappend points {*}$taken
}

# Nets the groups join
set enable_net [[$block findBTerm scan_en] getNet]
set clock_nets {}
foreach clock {core_clk cfg_clk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# Groups: the cells side by side in one row from the left end, gate inputs on the group's tie
# cells (NAND2 and OAI21 on the high one, the rest on the low one), outputs open. The gates and
# ties are dont_touch so that repair and sweeps leave them. The flop stays free for the tree
# builder, with D low, on its clock's root net for the tree to take, and stitched later.
set report [open $out/spare_cells.txt w]
puts $report "# name master group clock x_um y_um"
set row_height_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set index 0
foreach point $points {
  lassign $point kind clock x y
  set label [format "spare_%s%02d" $kind $index]
  set core_y1_dbu [ord::microns_to_dbu $core_y1]
  set row [expr {round(([ord::microns_to_dbu $y] - $core_y1_dbu) / double($row_height_dbu))}]
  set place_y [expr {$core_y1_dbu + $row * $row_height_dbu}]
  set place_x [ord::microns_to_dbu [expr {$x - $group_width / 2}]]
  set place_x [expr {$place_x - $place_x % $site_dbu}]

  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${label}_tie_low]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${label}_tie_high]
  set low [odb::dbNet_create $block ${label}_low]
  set high [odb::dbNet_create $block ${label}_high]
  [$tie_low findITerm L] connect $low
  [$tie_high findITerm H] connect $high

  set count {}
  foreach master $spare_masters {
    set kind_name [string tolower [lindex [split $master _] 0]]
    if {[string match TIE* $master]} {
      set inst [expr {[string match TIEHI* $master] ? $tie_high : $tie_low}]
    } else {
      dict incr count $kind_name
      set inst [odb::dbInst_create $block [$db findMaster $master] ${label}_${kind_name}_[dict get $count $kind_name]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch -- $pin {
          CLK {
            $iterm connect [dict get $clock_nets $clock]
          }
          SE {
            $iterm connect $enable_net
          }
          SI {
          }
          default {
            $iterm connect [expr {[regexp {^(NAND2|OAI21)} $master] ? $high : $low}]
          }
        }
      }
    }
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    if {![string match SDFH* $master]} {
      $inst setDoNotTouch 1
    }
    puts $report [format "%s %s %s %s %.3f %.3f" [$inst getName] $master $label \
      [expr {[string match SDFH* $master] ? $clock : "-"}] [um [lindex [$inst getLocation] 0]] [um $place_y]]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
close $report
global_connect

puts [format "spare cells: %d groups of %d cells, %.1f um2" $index [llength $spare_masters] \
  [expr {$index * $group_width * $row_height}]]
save_stage spare_cells
