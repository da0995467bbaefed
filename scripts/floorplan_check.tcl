# Holds a placed egc database to the floorplan and scan targets, and exits 1 on any miss
source [file dirname [info script]]/../flow/common.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 + 1e-3 && $oy1 <= $iy1 + 1e-3 && $ox2 >= $ix2 - 1e-3 && $oy2 >= $iy2 - 1e-3}
}

lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set keepout [list [expr {$core_x2 - $keepout_size}] [expr {$core_y2 - $keepout_size}] $core_x2 $core_y2]
set keepout_die [list [lindex $keepout 0] [lindex $keepout 1] $die_x2 $die_y2]

# Macros
set macros {}
set count_park 0
set count_runs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macros [$inst getName] $inst
  if {$master eq "fakeram_256x128"} {
    incr count_park
  } elseif {$master eq "fakeram7_64x256"} {
    incr count_runs
  }
}
result [expr {$count_park == 6 && $count_runs == 2 && [dict size $macros] == 8}] \
  "macros: $count_park fakeram_256x128 and $count_runs fakeram7_64x256"

# Macro placement: fixed, inside the core, M4 pins kept horizontal, no overlaps, and a free
# channel of pin_halo in front of the pin wall (west in R0 and MX, east in MY and R180)
dict for {name inst} $macros {
  set box [box_um [$inst getBBox]]
  set orient [$inst getOrient]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  result [covers [list $core_x1 $core_y1 $core_x2 $core_y2] $box] "$name lies inside the core"
  result [expr {$orient in {R0 MY MX R180}}] "$name orientation $orient keeps its M4 pins horizontal"
  result [expr {[overlap $box $keepout] == 0}] "$name stays out of the keep-out"
  lassign $box x1 y1 x2 y2
  if {$orient in {R0 MX}} {
    set channel [list [expr {$x1 - $pin_halo}] $y1 $x1 $y2]
  } else {
    set channel [list $x2 $y1 [expr {$x2 + $pin_halo}] $y2]
  }
  set clear [covers [list $core_x1 $core_y1 $core_x2 $core_y2] $channel]
  dict for {other other_inst} $macros {
    if {$other eq $name} {
      continue
    }
    set other_box [box_um [$other_inst getBBox]]
    if {[overlap $box $other_box] > 0} {
      result 0 "$name overlaps $other"
    }
    if {[overlap $channel $other_box] > 0} {
      set clear 0
    }
  }
  result $clear "$name has a free pin channel of $pin_halo um"
}

proc macro_named {pattern} {
  set found [lsearch -all -inline -glob [dict keys $::macros] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  dict get $::macros [lindex $found 0]
}

# North row in pair order, west to east, and the runs pair at the south-west
set row_step 2.16
set last_east $core_x1
foreach pair $park_pairs {
  set boxes [lmap name $pair {box_um [[macro_named $name] getBBox]}]
  set west [lindex $boxes 0]
  set east [lindex $boxes 1]
  result [expr {[lindex $west 0] >= $last_east && abs([lindex $west 2] - [lindex $east 0]) < 1e-3}] \
    "pair $pair stands back to back, east of the pair before"
  foreach name $pair box $boxes {
    result [expr {$core_y2 - [lindex $box 3] < $row_step}] "$name is on the north edge"
  }
  set last_east [lindex $east 2]
}
result [expr {$last_east + $pin_halo <= [lindex $keepout 0] + 1e-3}] "output pair ends west of the keep-out"
foreach name $runs_macros {
  lassign [box_um [[macro_named $name] getBBox]] x1 y1 x2 y2
  result [expr {$y1 - $core_y1 < $row_step && $x1 < ($core_x1 + $core_x2) / 2}] "$name is at the south-west"
}
set runs_orients [lmap name $runs_macros {[macro_named $name] getOrient}]
result [expr {$runs_orients eq {MY R0}}] "runs pair faces its channel ($runs_orients)"

# Keep-out
set cells_inside 0
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] $keepout] > 0} {
    incr cells_inside
  }
}
result [expr {$cells_inside == 0}] "keep-out holds no instance ($cells_inside)"
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
result $blocked "keep-out has a placement blockage"
foreach layer_name $keepout_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $keepout_die]} {
      set found 1
    }
  }
  result $found "keep-out has a routing blockage on $layer_name"
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $keepout] > 0} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] "keep-out holds no rows ($rows_inside)"
set grid_inside 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set layer_names [list [[[$shape getBlockVia] getBottomLayer] getName] [[[$shape getBlockVia] getTopLayer] getName]]
      } else {
        set layer_names [list [[$shape getTechLayer] getName]]
      }
      foreach layer_name $layer_names {
        if {$layer_name in $keepout_layers && [overlap [box_um $shape] $keepout_die] > 0} {
          incr grid_inside
        }
      }
    }
  }
}
result [expr {$grid_inside == 0}] "power grid leaves the keep-out on $keepout_layers ($grid_inside shapes)"

# Grid straps, where the build names their widths. The core's straps run over 60% of the core or
# more, and the macros' own straps are shorter.
if {[info exists ::env(CHECK_STRAPS)]} {
  set long [expr {0.6 * min($core_x2 - $core_x1, $core_y2 - $core_y1)}]
  foreach {layer_name width} $::env(CHECK_STRAPS) {
    set straps 0
    set others {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          set across [um [expr {min([$shape getDX], [$shape getDY])}]]
          if {[um [expr {max([$shape getDX], [$shape getDY])}]] < $long} {
            continue
          }
          incr straps
          if {abs($across - $width) > 1e-3} {
            lappend others $across
          }
        }
      }
    }
    result [expr {$straps > 0 && [llength $others] == 0}] \
      "$layer_name straps $width um wide ($straps straps, [llength $others] of other widths [lsort -unique $others])"
  }
}

# Pins by edge, and on allowed layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set ok [expr {[[$box getTechLayer] getName] eq $supply_pin_layer}]
      } elseif {[string match in_* $name]} {
        set ok [expr {$x1 <= $die_x1 + 1e-3}]
      } elseif {[string match out_* $name]} {
        set ok [expr {$x2 >= $die_x2 - 1e-3 && $y2 <= [lindex $keepout 1]}]
      } else {
        set ok [expr {$y1 <= $die_y1 + 1e-3}]
      }
      if {!$ok || $level > $top_level} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pins by edge and layer ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"
result [expr {[lindex [split $clock_layers -] 1] eq $top_layer}] "signal and clock routing ends at $top_layer"

# Utilization over the rows, less the soft pin channels
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x1 y1 x2 y2
  set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set channel_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [box_um [$blockage getBBox]]
  foreach row [$block getRows] {
    set channel_area [expr {$channel_area + [overlap $box [box_um [$row getBBox]]]}]
  }
}
set cell_area 0.0
set flops 0
set plain_flops 0
# Taps are left out, and so are the decaps and fillers of a final layout, which only close the
# gaps in the rows
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $filler_masters || [$master getName] eq $tap_master} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    incr plain_flops
  }
}
set free_area [expr {$row_area - $channel_area}]
set utilization [expr {$cell_area / $free_area}]
set utilization_text [format "utilization %.1f%% of %.0f um2 free (target %.0f%%, margin %.0f points)" \
  [expr {100 * $utilization}] $free_area [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]
result [expr {$utilization <= $utilization_target + $utilization_margin}] "$utilization_text, upper bound"

# The lower bound holds only on a routed layout, since the tree and the repairs come after placement
if {[info exists ::env(CHECK_ROUTED)]} {
  result [expr {$utilization >= $utilization_target - $utilization_margin}] "$utilization_text, lower bound"
}

# Scan chains, traced from each scan_in port through any buffers and inverters on the way
result [expr {$plain_flops == 0}] "every flip-flop is a scan flop ($plain_flops plain)"
set chained 0
set split_synchronizers {}
set forks {}
set chain_count [expr {$scan_chains_core + $scan_chains_cfg}]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  set ports {}
  while {$net ne "NULL" && $length <= $flops} {
    lassign [scan_step $net] next ports
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend forks [$net getName]
      }
      break
    }
    set next [lindex $next 0]
    set clocks [lsort -unique [concat $clocks [clock_source [[$next findITerm CLK] getNet]]]]
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      set second [string map {.stage1 .stage2} [$last getName]]
      if {[$next getName] ne $second} {
        lappend split_synchronizers [$last getName]
      }
    }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends [expr {"scan_out\[$index\]" in $ports}]
  set expected [expr {$index < $scan_chains_core ? $scan_clock_core : $scan_clock_cfg}]
  set last_name [expr {$last eq "" ? "" : [$last getName]}]
  result [expr {$ends && $clocks eq $expected && $length > 0 && ![string match $sync_first_stage $last_name]}] \
    "chain $index: $length flops on $clocks, last $last_name, [expr {$ends ? "at" : "not at"}] scan_out\[$index\]"
  incr chained $length
}
result [expr {$chained == $flops}] "chains hold all $flops scan flops ($chained)"
result [expr {![llength $forks]}] "no shift path reaches two scan inputs ([llength $forks] nets)"
result [expr {![llength $split_synchronizers]}] "each synchronizer's first stage shifts into its second ([llength $split_synchronizers] apart)"

# Spare groups, where the settings ask for them. A gate that a metal-only change has taken is
# named in the file CHECK_SPARES_USED and is not held to the unused rules.
if {[info exists spare_masters]} {
  set used {}
  if {[info exists ::env(CHECK_SPARES_USED)]} {
    set file [open $::env(CHECK_SPARES_USED)]
    foreach line [split [read $file] \n] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        dict set used [lindex $line 0] 1
      }
    }
    close $file
  }
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> label]} {
      dict lappend groups $label $inst
    }
  }
  set expected_mix [lsort $spare_masters]
  set bad_mix {}
  set bad_ties {}
  set bad_outputs {}
  set loose {}
  set bad_flops {}
  set in_keepout {}
  set in_file_bins {}
  set spare_area 0.0
  set kind_count {}

  # Bins of the accumulator file's density limit, as the file report takes them
  set bin 10.0
  set file_bins {}
  foreach inst [$block getInsts] {
    foreach pattern $regfile_cells {
      if {[string match $pattern [$inst getName]]} {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
          for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
            dict set file_bins "$column,$row" 1
          }
        }
        break
      }
    }
  }

  dict for {label members} $groups {
    regexp {^spare_([a-z]+)} $label -> kind
    dict incr kind_count $kind
    set mix [lsort [lmap inst $members { [$inst getMaster] getName }]]
    if {$mix ne $expected_mix} {
      lappend bad_mix $label
    }
    set low [$block findNet ${label}_low]
    set high [$block findNet ${label}_high]
    foreach inst $members {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set box [box_um [$inst getBBox]]
      set spare_area [expr {$spare_area + [overlap $box $box]}]
      if {[overlap $box $keepout] > 0} {
        lappend in_keepout $name
      }
      lassign $box x1 y1 x2 y2
      for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
        for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
          if {[dict exists $file_bins "$column,$row"]} {
            lappend in_file_bins $name
          }
        }
      }
      if {[string match TIE* $master]} {
        if {![$inst isDoNotTouch]} {
          lappend loose $name
        }
        continue
      }
      if {[string match SDFH* $master]} {
        set clock [expr {$kind eq "cfg" ? $scan_clock_cfg : $scan_clock_core}]
        set d_net [[$inst findITerm D] getNet]
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock || [[$inst findITerm SE] getNet] eq "NULL" ||
            (![dict exists $used $name] && $d_net ne $low)} {
          lappend bad_flops $name
        }
        continue
      }
      if {![$inst isDoNotTouch]} {
        lappend loose $name
      }
      if {[dict exists $used $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bad_outputs $name
          }
        } elseif {$net eq "NULL" || ($net ne $low && $net ne $high)} {
          lappend bad_ties $name
        }
      }
    }
  }
  set grid [expr {[dict exists $kind_count grid] ? [dict get $kind_count grid] : 0}]
  # One group per pitch square of the free rows outside the file's bins, less a fifth for the
  # edges of macros and the keep-out
  set grid_goal [expr {int(0.8 * ($free_area - [dict size $file_bins] * $bin * $bin) / ($spare_pitch * $spare_pitch))}]
  result [expr {$grid >= $grid_goal}] "spare groups on the grid: $grid (at least $grid_goal, one per [expr {int($spare_pitch)}] x [expr {int($spare_pitch)}] um of the free rows outside the accumulator file's bins)"
  foreach {unit clock count patterns} $spare_units {
    set have [expr {[dict exists $kind_count $unit] ? [dict get $kind_count $unit] : 0}]
    set places {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend places [lrange [box_um [$inst getBBox]] 0 1]
          break
        }
      }
    }
    set far {}
    dict for {label members} $groups {
      if {![string match spare_${unit}* $label]} {
        continue
      }
      set nearest 1e9
      foreach member $members {
        lassign [box_um [$member getBBox]] gx gy
        foreach place $places {
          lassign $place x y
          set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
        }
      }
      if {$nearest > $spare_unit_distance} {
        lappend far $label
      }
    }
    result [expr {$have == $count && ![llength $far]}] "spare groups beside $unit: $have of $count, within $spare_unit_distance um of its cells ([llength $far] farther)"
  }
  result [expr {![llength $bad_mix]}] "spare groups hold the set mix of [llength $spare_masters] cells ([llength $bad_mix] do not: [lrange $bad_mix 0 3])"
  result [expr {![llength $in_keepout] && ![llength $in_file_bins]}] \
    "spare cells out of the keep-out ([llength $in_keepout]) and the accumulator file's bins ([llength $in_file_bins]: [lrange $in_file_bins 0 3])"
  result [expr {![llength $loose]}] "spare gates and ties are dont_touch ([llength $loose] not: [lrange $loose 0 3])"
  result [expr {![llength $bad_ties] && ![llength $bad_outputs]}] \
    "unused spare gates have inputs on their group's ties ([llength $bad_ties] not) and open outputs ([llength $bad_outputs] not: [lrange $bad_outputs 0 3])"
  result [expr {![llength $bad_flops]}] "spare flops on their clock with scan enable and D low ([llength $bad_flops] not: [lrange $bad_flops 0 3])"
  puts [format "INFO  spare cells: %d groups, %.1f um2, %.2f%% of the cell area, %d gates in use" \
    [dict size $groups] $spare_area [expr {100 * $spare_area / $cell_area}] [dict size $used]]
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
