# Functional ECO, clocks: each new clock gate is clocked from the tree leaf of a reference gate and
# gets a branch of clock buffers built as that gate's is. New flip-flops on the ungated clock join
# the leaf of the nearest flip-flop on that clock.
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]
set db [ord::get_db]
set touched [touched_nets_in]
set new [eco_insts]
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]

proc clock_net {net} {
  $net setSigType CLOCK
  lappend ::touched [$net getName]
  return $net
}

# Buffers below a clock gate's output: each level as {master loads-that-are-buffers sinks}
proc branch_levels {net} {
  set levels {}
  while {1} {
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        incr sinks
      }
    }
    if {[llength $buffers] != 1 || $sinks} {
      return [list $levels [llength $buffers] $sinks]
    }
    set buffer [lindex $buffers 0]
    lappend levels [[$buffer getMaster] getName]
    set net [[$buffer findITerm Y] getNet]
  }
}

# New clock gates, with the ROWS counter's gate as their reference
set reference [$block findInst u_regs.u_gate_rows.u_icg]
set reference_leaf [[$reference findITerm CLK] getNet]
lassign [branch_levels [[$reference findITerm GCLK] getNet]] levels fanout sinks
puts "reference gate [$reference getName]: leaf [$reference_leaf getName], buffers $levels, then $sinks sinks"
if {$fanout != 0} {
  error "the reference branch splits into $fanout buffers, which this stage does not copy"
}

set made {}
foreach gate $new {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $reference_leaf
  lappend touched [$reference_leaf getName]

  # Sinks of the gate, and their centre
  set gated [clock_net [[$gate findITerm GCLK] getNet]]
  set sink_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend sink_pins $iterm
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set sink_x [expr {$sum_x / [llength $sink_pins]}]
  set sink_y [expr {$sum_y / [llength $sink_pins]}]
  lassign [centre $gate] gate_x gate_y

  # One buffer for each level of the reference, from beside the gate to the sinks' centre
  set driver_net $gated
  set level 0
  foreach master $levels {
    set name "${eco_prefix}clkbuf_${level}_[string map {. _} [$gate getName]]"
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    [$buffer findITerm A] connect $driver_net
    set driver_net [clock_net [odb::dbNet_create $block "${eco_prefix}clknet_${level}_[string map {. _} [$gate getName]]"]]
    [$buffer findITerm Y] connect $driver_net
    set share [expr {double($level + 1) / [llength $levels]}]
    $buffer setOrient R0
    $buffer setLocation [expr {int($gate_x + $share * ($sink_x - $gate_x))}] [expr {int($gate_y + $share * ($sink_y - $gate_y))}]
    $buffer setPlacementStatus PLACED
    lappend made $name
    incr level
  }
  foreach iterm $sink_pins {
    $iterm disconnect
    $iterm connect $driver_net
  }
  puts "[$gate getName]: clocked from [$reference_leaf getName], [llength $levels] buffers, [llength $sink_pins] sinks"
}

# New flip-flops on the ungated clock, onto the leaf of the nearest flip-flop on it
proc ungated_leaf {net} {
  lassign [net_driver $net] kind driver
  if {$kind ne "cell" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
    return 0
  }
  while {$kind eq "cell"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    lassign [net_driver [[$inst findITerm A] getNet]] kind driver
  }
  expr {$kind eq "port" && $driver eq "core_clk"}
}

foreach inst $new {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $root_net || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set best ""
  foreach other [$block getInsts] {
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL" || [lsearch -exact $new $other] >= 0 || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    set net [$other_clock getNet]
    if {$net eq "NULL" || ![ungated_leaf $net]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net [$other getName]]
    }
  }
  lassign $best distance net neighbour
  $clock_pin disconnect
  $clock_pin connect $net
  lappend touched [$net getName]
  puts "[$inst getName]: onto [$net getName] of $neighbour, [format %.1f [ord::dbu_to_microns $distance]] um away"
}

# Nothing new may stay on the clock root
foreach iterm [$root_net getITerms] {
  if {[lsearch -exact $new [$iterm getInst]] >= 0} {
    error "[[$iterm getInst] getName] is still on the clock root"
  }
}

lock_start_cells
detailed_placement
release_start_cells
check_placement -verbose

set list [open $::env(STAGE_OUT)/clock_cells.txt w]
puts $list [join $made \n]
close $list
save_touched_nets $touched
save_stage eco_clock
