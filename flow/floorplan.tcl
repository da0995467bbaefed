# Floorplan: outline, macro rows, halos, keep-out and pins
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $::env(STAGE_IN)
link_design egc
read_constraints
set block [ord::get_db_block]

# Outline, snapped to whole rows and sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
make_tracks

# Macros by master and path pattern, exactly one each
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc add_blockage {x1 y1 x2 y2 soft} {
  set box [odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  if {$soft} {
    $box setSoft
  }
}

# Macro rows must stay on the M4 track and row grids, which meet every 2.16 um.
set macro_step 2.16

# North row: each pair stands back to back, the west macro with its pins facing west (R0)
# and the east one mirrored to face east. The pin channel in front of each wall is a soft
# blockage, so only the wrapper registers and repair buffers land there.
set pair_count [llength $park_pairs]
set park_width [macro_width [find_macro [lindex $park_pairs 0 0] fakeram_256x128]]
set park_height [macro_height [find_macro [lindex $park_pairs 0 0] fakeram_256x128]]
set row_y [expr {$core_margin + [snap [expr {$core_height - $park_height}] $macro_step]}]
set row_top [expr {$row_y + $park_height}]
set keepout_x [expr {$core_right - $keepout_size}]
set keepout_y [expr {$core_top - $keepout_size}]
set row_east [expr {$keepout_x - $pin_halo}]
set row_west [expr {$core_margin + $pin_halo}]
set pair_width [expr {2 * $park_width}]
set first_x [snap_up $row_west $site_width]
set last_x [snap [expr {$row_east - $pair_width}] $site_width]
set gap [expr {($last_x - $first_x) / ($pair_count - 1) - $pair_width}]
if {$gap < 2 * $pin_halo} {
  error "north row does not fit: channel of $gap um between pairs"
}

set index 0
foreach pair $park_pairs {
  set x [snap [expr {$first_x + $index * ($last_x - $first_x) / ($pair_count - 1)}] $site_width]
  set west [find_macro [lindex $pair 0] fakeram_256x128]
  set east [find_macro [lindex $pair 1] fakeram_256x128]
  place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $park_width}] $row_y] -orientation MY -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  set pair_east [expr {$x + $pair_width}]
  add_blockage [expr {$x - $pin_halo}] [expr {$row_y - $macro_halo}] $x $row_top 1
  add_blockage $pair_east [expr {$row_y - $macro_halo}] [expr {$pair_east + $pin_halo}] $row_top 1
  add_blockage $x [expr {$row_y - $macro_halo}] $pair_east $row_y 0
  incr index
}

# South-west: the runs macros face each other across the sort channel, with a strip for the
# ingress registers left free along the west edge. The channel holds the merge datapath and the
# list-read registers, which read and write both SRAMs, so that no bus passes over a macro.
set runs_west [find_macro [lindex $runs_macros 0] fakeram7_64x256]
set runs_east [find_macro [lindex $runs_macros 1] fakeram7_64x256]
set runs_width [macro_width $runs_west]
set runs_height [macro_height $runs_west]
set runs_y $core_margin
set runs_top [expr {$runs_y + $runs_height}]
set west_x [snap_up [expr {$core_margin + $ingress_strip}] $site_width]
set east_x [snap_up [expr {$west_x + $runs_width + $runs_channel}] $site_width]
place_macro -macro_name [$runs_west getName] -location [list $west_x $runs_y] -orientation MY -exact
place_macro -macro_name [$runs_east getName] -location [list $east_x $runs_y] -orientation R0 -exact
$runs_west setPlacementStatus FIRM
$runs_east setPlacementStatus FIRM
set west_pins [expr {$west_x + $runs_width}]
add_blockage $west_pins $runs_y [expr {$west_pins + $pin_halo}] [expr {$runs_top + $macro_halo}] 1
add_blockage [expr {$east_x - $pin_halo}] $runs_y $east_x [expr {$runs_top + $macro_halo}] 1
add_blockage [expr {$west_x - $macro_halo}] $runs_y $west_x [expr {$runs_top + $macro_halo}] 0
add_blockage $west_x $runs_top $west_pins [expr {$runs_top + $macro_halo}] 0
add_blockage $east_x $runs_top [expr {$east_x + $runs_width}] [expr {$runs_top + $macro_halo}] 0
add_blockage [expr {$east_x + $runs_width}] $runs_y [expr {$east_x + $runs_width + $macro_halo}] [expr {$runs_top + $macro_halo}] 0

# Rows end a halo away from every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# North-east keep-out: no cells, no rows (so no rails) and no M1 to M4 wiring, up to the die edge
add_blockage $keepout_x $keepout_y $core_right $core_top 0
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [microns $keepout_x] [microns $keepout_y] [microns $die_width] [microns $die_height]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [microns $keepout_y] || [$box xMax] <= [microns $keepout_x]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set kept [expr {([microns $keepout_x] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$kept > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $kept $spacing
  }
}

# Pins by edge
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Signal pins copied from an abstract, shape for shape, where the settings name one
proc abstract_pins {path} {
  set pins {}
  set name ""
  set layer ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set name [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name ne ""} {
          lappend pins $name $layer [lrange $words 1 4]
        }
      }
      END {
        if {[lindex $words 1] eq $name} {
          set name ""
        }
      }
    }
  }
  close $file
  return $pins
}

if {[info exists pin_abstract]} {
  set tech [ord::get_db_tech]
  set placed 0
  foreach {name layer_name rect} [abstract_pins $pin_abstract] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]]} {
      error "pin $name has two shapes in $pin_abstract"
    }
    lassign $rect x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "pin [$bterm getName] is missing from $pin_abstract"
    }
  }
  puts "pins copied from $pin_abstract: $placed"
} else {
  set south_names {}
  foreach pattern {cfg_* core_* scan_*} {
    set south_names [concat $south_names [port_names $pattern]]
  }
  set ingress_top [expr {$row_y - $macro_halo}]
  set egress_top [expr {$keepout_y - $macro_halo}]
  set_io_pin_constraint -pin_names [port_names in_*] -region left:0-$ingress_top
  set_io_pin_constraint -pin_names [port_names out_*] -region right:0-$egress_top
  set_io_pin_constraint -pin_names $south_names -region bottom:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:*
}

save_stage floorplan
