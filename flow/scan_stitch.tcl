# Scan stitch by placement: seven chains on core_clk and one on cfg_clk
source [file dirname [info script]]/common.tcl

load_stage
set block [ord::get_db_block]

# Scan flops by domain
set flops [dict create $scan_clock_core {} $scan_clock_cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Order within a chain: bands of ten rows, serpentine in x
proc order_chain {members} {
  set band_height [expr {10 * $::row_height}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Chains: the core flops in vertical stripes of equal count, the cfg flops in one chain
set chains {}
set core_members [lsort -real -index 1 [dict get $flops $scan_clock_core]]
set per_chain [expr {int(ceil([llength $core_members] / double($scan_chains_core)))}]
for {set index 0} {$index < $scan_chains_core} {incr index} {
  set stripe [lrange $core_members [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  lappend chains [list $scan_clock_core [order_chain $stripe]]
}
lappend chains [list $scan_clock_cfg [order_chain [dict get $flops $scan_clock_cfg]]]

# A synchronizer's first stage is followed by its own second stage, wherever that was placed,
# so that no chain ends on it and it feeds nothing but the next stage.
set second_of {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
      set second [$block findInst [string map {.stage1 .stage2} $name]]
      if {$second eq "NULL"} {
        error "synchronizer $name has no second stage"
      }
      dict set second_of $inst $second
    }
  }
}
set seconds [dict values $second_of]
set regrouped {}
foreach chain $chains {
  lassign $chain clock members
  set kept {}
  foreach inst $members {
    if {$inst in $seconds} {
      continue
    }
    lappend kept $inst
    if {[dict exists $second_of $inst]} {
      lappend kept [dict get $second_of $inst]
    }
  }
  lappend regrouped [list $clock $kept]
}
set chains $regrouped

# Output net of a flop, made if the flop is unread
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Stitch, and move scan_out off its tie cell
set report [open $::env(STAGE_OUT)/chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {[string match $sync_first_stage [[lindex $members end] getName]]} {
    error "chain $index ends on a synchronizer's first stage"
  }

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $index $clock [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $index: $clock, [llength $members] flops"
  incr index
}
close $report

save_stage scan_stitch
