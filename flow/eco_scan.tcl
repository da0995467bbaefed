# Functional ECO, scan: the new flip-flops join the core_clk chains 0 to 6, each group right after a
# flip-flop on the same clock branch, and the chain record is written anew. A group behind a new
# clock gate follows a flip-flop of the reference gate's branch.
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]
set touched [touched_nets_in]
set new [eco_insts]

# Base chains from their record
set chains [dict create]
set position [dict create]
set record [open $::env(ECO_BASE_CHAINS)]
while {[gets $record line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
    set current $index
    dict set chains $index [list $clock {}]
    continue
  }
  set name [string trim $line]
  dict set position $name [list $current [llength [lindex [dict get $chains $current] 1]]]
  dict set chains $current [list [lindex [dict get $chains $current] 0] [concat [lindex [dict get $chains $current] 1] [list $name]]]
}
close $record

# Flip-flops below a net through clock buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm SI] ne "NULL"} {
      lappend sinks $inst
    }
  }
  return $sinks
}

set reference [$block findInst u_regs.u_gate_rows.u_icg]
set reference_sinks [clock_sinks [[$reference findITerm GCLK] getNet]]

# Groups: the new flip-flops of each clock net, with the base flip-flops that may lead them
set groups [dict create]
foreach inst $new {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}

proc nearest {x y candidates} {
  set best ""
  foreach inst $candidates {
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}

set inserted [dict create]
dict for {clock_name members} $groups {
  set clock_net [$block findNet $clock_name]
  set on_branch {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL" && [lsearch -exact $new $inst] < 0} {
      lappend on_branch $inst
    }
  }
  if {![llength $on_branch]} {
    set on_branch $reference_sinks
  }

  # Leader: the nearest such flip-flop of chains 0 to 6 that is not the last of its chain
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set allowed {}
  foreach inst $on_branch {
    set name [$inst getName]
    if {![dict exists $position $name]} {
      continue
    }
    lassign [dict get $position $name] chain index
    lassign [dict get $chains $chain] clock order
    if {$chain <= 6 && $clock eq "core_clk" && $index < [llength $order] - 1} {
      lappend allowed $inst
    }
  }
  if {![llength $allowed]} {
    error "no flip-flop of chains 0 to 6 on the branch of $clock_name"
  }
  set leader [nearest [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $allowed]

  # The group in nearest-neighbour order from the leader
  set order {}
  set last $leader
  set left $members
  while {[llength $left]} {
    lassign [centre $last] x y
    set next [nearest $x $y $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
  }
  dict set inserted [$leader getName] $order
  puts "$clock_name: [llength $order] flip-flops after [$leader getName] (chain [lindex [dict get $position [$leader getName]] 0])"
}

# Stitching: each group goes between its leader and the leader's successor, and takes the
# leader's scan enable
dict for {leader_name order} $inserted {
  lassign [dict get $position $leader_name] chain index
  set successor [$block findInst [lindex [lindex [dict get $chains $chain] 1] [expr {$index + 1}]]]
  set leader [$block findInst $leader_name]
  set enable [[$leader findITerm SE] getNet]
  set successor_si [$successor findITerm SI]
  set previous [$successor_si getNet]
  $successor_si disconnect
  lappend touched [$previous getName] [$enable getName]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [[$inst findITerm QN] getNet]
    lappend touched [$previous getName]
  }
  $successor_si connect $previous
}

# New clock gates take the reference gate's scan enable
foreach inst $new {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect [[$reference findITerm SE] getNet]
    lappend touched [$old getName] [[[$reference findITerm SE] getNet] getName]
  }
}

# Chain record anew
set report [open $::env(STAGE_OUT)/chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order
  set members {}
  foreach name $order {
    lappend members $name
    if {[dict exists $inserted $name]} {
      foreach inst [dict get $inserted $name] {
        lappend members [$inst getName]
      }
    }
  }
  puts $report "chain $index $clock [llength $members]"
  foreach name $members {
    puts $report "  $name"
  }
}
close $report

save_touched_nets $touched
save_stage eco_scan
