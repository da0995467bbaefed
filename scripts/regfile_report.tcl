# Accumulator file report: area, worst slack to and from the adders, and peak placement density
source [file dirname [info script]]/../flow/common.tcl
read_libraries
read_db $::env(CHECK_DB)
read_wire_values

# A routed layout is timed on its extracted wires behind its clock tree, a placed one on estimates
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  estimate_parasitics -placement
}
set block [ord::get_db_block]

if {[info exists ::env(REGFILE_CELLS)]} {
  set regfile_cells $::env(REGFILE_CELLS)
  set regfile_users $::env(REGFILE_USERS)
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells of the file and of its users
set file_insts {}
set file_area 0.0
set file_flops {}
set user_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set is_flop [string match SDF* [$master getName]]
  if {[matches $name $regfile_cells]} {
    lappend file_insts $inst
    set file_area [expr {$file_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$is_flop} {
      lappend file_flops $name
    }
  } elseif {$is_flop && [matches $name $regfile_users]} {
    lappend user_flops $name
  }
}
if {![llength $file_flops] || ![llength $user_flops]} {
  puts "FAIL  no accumulator file registers ($regfile_cells) or adder registers ($regfile_users) found"
  exit 1
}

# Worst setup slack on the read and write-back paths
proc worst_slack {from to} {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
set read_slack [worst_slack $file_flops $user_flops]
set write_slack [worst_slack $user_flops $file_flops]

# Placement density in 10 um bins, each against its own row area
set bin 10.0
set die [$block getDieArea]
set columns [expr {int(ceil([um [$die xMax]] / $bin))}]
set bin_rows [expr {int(ceil([um [$die yMax]] / $bin))}]

proc spread {bins_name x1 y1 x2 y2 bin} {
  upvar $bins_name bins
  for {set column [expr {int($x1 / $bin)}]} {$column * $bin < $x2} {incr column} {
    for {set row [expr {int($y1 / $bin)}]} {$row * $bin < $y2} {incr row} {
      set width [expr {min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)}]
      set height [expr {min($y2, ($row + 1) * $bin) - max($y1, $row * $bin)}]
      if {$width > 0 && $height > 0} {
        set key $column,$row
        if {![info exists bins($key)]} {
          set bins($key) 0.0
        }
        set bins($key) [expr {$bins($key) + $width * $height}]
      }
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  spread row_area [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $bin
}
# Decaps and fillers of the final layout close every gap in the rows, so they are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $filler_masters} {
    continue
  }
  set box [$inst getBBox]
  spread cell_area [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $bin
}
foreach inst $file_insts {
  set box [$inst getBBox]
  spread file_bins [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $bin
}

# Bins with under a quarter of their area in rows are left out, as their few sites say little
set peak 0.0
set peak_bin none
foreach key [array names file_bins] {
  if {![info exists row_area($key)] || $row_area($key) < 0.25 * $bin * $bin} {
    continue
  }
  set density [expr {[info exists cell_area($key)] ? $cell_area($key) / $row_area($key) : 0.0}]
  if {$density > $peak} {
    set peak $density
    set peak_bin $key
  }
}
lassign [split $peak_bin ,] peak_column peak_row
set peak_place [expr {$peak_bin eq "none" ? "none" : "[expr {$peak_column * $bin}] um, [expr {$peak_row * $bin}] um"}]

puts "Accumulator file report"
puts [format "  %-36s %s" "cells" [llength $file_insts]]
puts [format "  %-36s %d" "registers" [llength $file_flops]]
puts [format "  %-36s %.1f um2" "cell area" $file_area]
puts [format "  %-36s %s ps" "worst slack, file to adders" $read_slack]
puts [format "  %-36s %s ps" "worst slack, adders to file" $write_slack]
puts [format "  %-36s %.1f%% (bin at %s, limit %.0f%%)" "peak density in 10 um bins" [expr {100 * $peak}] $peak_place [expr {100 * $regfile_density_limit}]]
if {$peak > $regfile_density_limit} {
  puts "FAIL  peak density over the limit"
  exit 1
}
puts "PASS  peak density within the limit"
exit 0
