# Scan chains reordered by clock leaf once the tree is built, each chain keeping its flops
source [file dirname [info script]]/common.tcl

load_stage
set block [ord::get_db_block]

# The chains were stitched by location before the tree existed, so neighbours in a chain often
# hang on different leaves, or behind different clock gates, and each such shift path then needs
# hold buffers. Here the flops of each chain are grouped by the net at their clock pin, the
# groups are visited in the chain's serpentine order, and the flops within a group follow it
# too. A synchronizer's first stage keeps its own second stage right after it.

# Members of a chain, from its scan_in port along QN to SI. The cells that placement repair has
# put on those nets are kept for removal once nothing reads them.
proc chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    lassign [scan_step $net] next ports cells
    lappend ::scan_buffers {*}$cells
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "net [$net getName] of chain $index reaches [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] of chain $index has no QN net"
    }
  }
  if {"scan_out\[$index\]" ni $ports} {
    error "chain $index does not end at scan_out\[$index\]"
  }
  return $members
}

# Serpentine position: bands of ten rows, alternating in x
proc along {x y} {
  set band [expr {int($y / (10 * $::row_height))}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc ordered {keyed} {
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chain_count [expr {$scan_chains_core + $scan_chains_cfg}]
set scan_buffers {}
set report [open $::env(STAGE_OUT)/chains.txt w]
set leaves_total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set members [chain_members $index]

  # Second stages travel with their first stage
  set second_of {}
  foreach inst $members {
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
      set second [$block findInst [string map {.stage1 .stage2} $name]]
      if {$second eq "NULL" || $second ni $members} {
        error "synchronizer $name has no second stage in chain $index"
      }
      dict set second_of $inst $second
    }
  }
  set seconds [dict values $second_of]

  # Groups by clock net, each placed at the mean of its flops
  set groups {}
  foreach inst $members {
    if {$inst in $seconds} {
      continue
    }
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set keyed_groups {}
  dict for {net insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set keyed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [list {*}[along $x $y] $inst]
    }
    set count [llength $insts]
    lappend keyed_groups [list {*}[along [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [ordered $keyed]]
  }
  set order {}
  foreach group [ordered $keyed_groups] {
    foreach inst $group {
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
  }
  if {[llength $order] != [llength $members]} {
    error "chain $index: [llength $order] flops ordered of [llength $members]"
  }
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    error "chain $index would end on a synchronizer's first stage"
  }

  # Stitch again: each SI moves to the QN net of its new predecessor
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  $out disconnect
  $out connect $previous

  set clock [clock_source [[[lindex $order 0] findITerm CLK] getNet]]
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $index: [llength $order] flops on [dict size $groups] clock nets"
  incr leaves_total [dict size $groups]
}
close $report
puts "scan chains reordered over $leaves_total clock nets"

# Cells that fed only the old chain order drive nothing now
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "buffers left without loads and removed: $removed"

save_stage scan_order
