# Scan chains reordered by clock leaf once the tree is built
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

# Clock path of a flop, from its leaf driver up to the clock port
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return $path
    }
    set cell [$driver getInst]
    lappend path [$cell getName]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  error "clock path of [$inst getName] is too deep"
}

# Flops of one domain in the tree's depth-first order. Sibling leaves follow each other, and
# at every branch the later subtree goes first, so that a step between two leaves most often
# launches on the later clock and captures on the earlier one, which needs no hold delay.
proc tree_order {flops} {
  set arrival {}
  set children {}
  set leaf_flops {}
  foreach inst $flops {
    set node root
    foreach driver [lreverse [clock_path $inst]] {
      set child "$node/$driver"
      if {![dict exists $children $node] || $child ni [dict get $children $node]} {
        dict lappend children $node $child
      }
      set node $child
    }
    dict lappend leaf_flops $node $inst
    set late [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set up root
    dict lappend arrival root $late
    foreach driver [lreverse [clock_path $inst]] {
      set up "$up/$driver"
      dict lappend arrival $up $late
    }
  }
  set mean {}
  dict for {node values} $arrival {
    dict set mean $node [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set order {}
  set pending [list root]
  while {[llength $pending]} {
    set pending [lassign $pending node]
    if {[dict exists $leaf_flops $node]} {
      set keyed {}
      foreach inst [dict get $leaf_flops $node] {
        lassign [$inst getLocation] x y
        lappend keyed [list {*}[along [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $inst]
      }
      lappend order {*}[ordered $keyed]
    }
    if {[dict exists $children $node]} {
      set keyed {}
      foreach child [dict get $children $node] {
        lappend keyed [list [dict get $mean $child] $child]
      }
      set later [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]
      set pending [concat $later $pending]
    }
  }
  return $order
}

set chain_count [expr {$scan_chains_core + $scan_chains_cfg}]
set scan_buffers {}
set members_of {}
for {set index 0} {$index < $chain_count} {incr index} {
  dict set members_of $index [chain_members $index]
}

# Second stages travel with their first stage
set second_of {}
dict for {index members} $members_of {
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
}
set seconds [dict values $second_of]

proc with_second_stages {firsts} {
  set order {}
  foreach inst $firsts {
    lappend order $inst
    if {[dict exists $::second_of $inst]} {
      lappend order [dict get $::second_of $inst]
    }
  }
  return $order
}

# Leaf order: each chain keeps its flops, grouped by clock net, the groups and the flops
# within them in serpentine order
proc leaf_order {members} {
  set groups {}
  foreach inst $members {
    if {$inst in $::seconds} {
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
  set firsts {}
  foreach group [ordered $keyed_groups] {
    lappend firsts {*}$group
  }
  with_second_stages $firsts
}

# Tree order: the flops of every chain of a domain in one tree order, cut into chains of equal
# length. A cut never falls right after a synchronizer's first stage.
set order_of {}
if {$scan_order_method eq "leaves"} {
  dict for {index members} $members_of {
    dict set order_of $index [leaf_order $members]
  }
} elseif {$scan_order_method eq "tree"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set core_chains {}
  for {set index 0} {$index < $scan_chains_core} {incr index} {
    lappend core_chains $index
  }
  set domains [list [list $scan_clock_core $core_chains] [list $scan_clock_cfg [list $scan_chains_core]]]
  foreach domain $domains {
    lassign $domain clock indices
    set flops {}
    foreach index $indices {
      foreach inst [dict get $members_of $index] {
        if {$inst ni $seconds} {
          lappend flops $inst
        }
      }
    }
    set order [with_second_stages [tree_order $flops]]
    set total [llength $order]
    set start 0
    set position 0
    foreach index $indices {
      incr position
      set end [expr {round(double($total) * $position / [llength $indices])}]
      if {$end < $total && [string match $sync_first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
      }
      dict set order_of $index [lrange $order $start [expr {$end - 1}]]
      set start $end
    }
  }
} else {
  error "scan_order_method is leaves or tree, not $scan_order_method"
}

set ordered_total 0
set members_total 0
dict for {index members} $members_of {
  incr ordered_total [llength [dict get $order_of $index]]
  incr members_total [llength $members]
}
if {$ordered_total != $members_total} {
  error "$ordered_total flops ordered of $members_total"
}

set report [open $::env(STAGE_OUT)/chains.txt w]
set leaves_total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set order [dict get $order_of $index]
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
  set leaves [llength [lsort -unique [lmap inst $order { [$inst findITerm CLK] getNet }]]]
  puts $report "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $index: [llength $order] flops on $leaves clock nets"
  incr leaves_total $leaves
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
