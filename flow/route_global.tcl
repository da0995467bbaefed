# Global route, then repair at both corners on the routes
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set out $::env(STAGE_OUT)
set block [ord::get_db_block]

# The floorplan's default M4 tracks lie 9 nm off the SRAM pins, which leaves the router no
# access point on any of them. The M4 grid is moved onto the pins here, and the
# block's own M4 pins follow it by the same few nanometres. Nothing moves once the tracks agree,
# and pins copied from an abstract, which already sit on the moved grid, stay where they are.
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set pin_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm ce_in] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
set shift [expr {($pin_y - $y_origin) % $y_step}]
if {$shift > $y_step / 2} {
  set shift [expr {$shift - $y_step}]
}
if {$shift != 0} {
  odb::dbTrackGrid_destroy $grid
  make_tracks M4 -x_offset [ord::dbu_to_microns $x_origin] -x_pitch [ord::dbu_to_microns $x_step] \
    -y_offset [ord::dbu_to_microns [expr {$y_origin + $shift}]] -y_pitch [ord::dbu_to_microns $y_step]
  set moved 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $y_origin - $shift) % $y_step == 0} {
          continue
        }
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $m4 {*}$corners
        incr moved
      }
    }
  }
  puts "M4 tracks moved by $shift database units onto the SRAM pins, with $moved block pins"
}

global_route -congestion_report_file $out/congestion.rpt -guide_file $out/first.guide -verbose

estimate_parasitics -global_routing
puts "on global routes: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

# Repair in an incremental session, so that only the nets it touches are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental

# A full route of the repaired netlist, so that detailed routing starts from a route whose
# overflow is known. The markers of the first route are cleared before it, because a route
# without overflow stores none of its own, and writes no report either.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_report_file $out/congestion_final.rpt -guide_file $out/route.guide -verbose
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {![file exists $out/congestion_final.rpt]} {
  close [open $out/congestion_final.rpt w]
}
puts "global route after repair: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "detailed routing would start from $overflow gcell edges over capacity"
}

check_placement -verbose
estimate_parasitics -global_routing
report_corners $out

save_stage route_global
