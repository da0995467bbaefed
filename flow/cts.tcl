# Clock trees for core_clk and cfg_clk, with the SRAM clock pins hung on the tree afterwards
source [file dirname [info script]]/common.tcl

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set out $::env(STAGE_OUT)

# The tree builder would give the eight SRAM clock pins a tree of their own and clock them
# far from the flops. They are taken off core_clk here and joined to the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[clock_source [$pin getNet]] ne "core_clk"} {
    error "[$inst getName] is not clocked by core_clk"
  }
  $pin disconnect
  lappend macro_pins $pin
}
puts "clock pins taken off the tree: [llength $macro_pins]"

set cts_args {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}
# The tree builder may move clock gates toward their common root. Where the accumulator file's
# 16 gates then meet with their buffers, one 10 um bin fills to about 75%. With this setting the
# gates keep the sites that placement gave them.
set held_gates {}
if {$cts_hold_clock_gates} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_gates $inst
    }
  }
  puts "clock gates held in place: [llength $held_gates]"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_args
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# The tree builder puts a root buffer of the main tree's size under every clock gate. Where the
# settings name a smaller one for those roots, it takes their place: at LANES = 2 the accumulator
# file has 32 gates side by side, and their BUFx16f roots filled its busiest bin past 70%.
if {[info exists gated_root_buffer]} {
  set smaller [[ord::get_db] findMaster $gated_root_buffer]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq $clock_root_buffer} {
        $load swapMaster $smaller
        incr swapped
      }
    }
  }
  puts "gated tree roots made $gated_root_buffer: $swapped"
}

# True where a net reaches the core_clk port through tree buffers alone, with no clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$driver eq "core_clk"}]
    }
    if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the ungated core_clk tree, by the flops that they drive
proc tree_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![ungated $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [$driver getInst]]
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own on the tree net two stages above the leaf
# buffer nearest its pin. The SRAM is then clocked about one stage before its flops, which
# eases its 50 ps input hold and leaves the read path more time. Hung on the tree net itself,
# the large pin slowed the leaves below that net and pushed port registers off the mean.
set leaves [tree_leaves]
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf x y buffer
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  set upper [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels} {incr level} {
    lassign [net_driver $upper] kind driver
    if {$kind ne "cell"} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $upper
  set name [[$pin getInst] getName]
  insert_buffer -load_pins [list $name/clk] -buffer_cell $macro_clock_buffer \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock
  puts "$name/clk buffered from [$upper getName], $macro_clock_levels stages above [$best getName]"
}

# Legalize the tree and report it
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $out/clock_skew.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt
foreach pin $macro_pins {
  report_arrival -digits 1 [[$pin getInst] getName]/clk >> $out/macro_latency.rpt
}
report_worst_slack -max -digits 1 > $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt

save_stage cts
