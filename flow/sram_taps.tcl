# SRAM clock taps, chosen on global routes before timing repair. One clock pin serves every input
# of a macro, so a tap one stage earlier gives all its inputs hold at FF and takes setup at SS from
# all of them, while its read data gains that setup. Each macro's tap is tried at every level of
# the tree above the leaf nearest its pin, and the level kept is the one that leaves the least hold
# below the margin on its inputs and read data with setup at SS above a floor on both.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set out $::env(STAGE_OUT)
set block [ord::get_db_block]

# Insertion delay. The top balances its clocks against the mean arrival at the block's registers
# of the layout that it was built for, so where the settings give a clock more stages at its root,
# buffers go between the clock port and the tree's root buffer, beside that buffer.
if {[info exists clock_root_stages]} {
  foreach {clock master count} $clock_root_stages {
    for {set stage 0} {$stage < $count} {incr stage} {
      set port_net [[$block findBTerm $clock] getNet]
      set root [[lindex [$port_net getITerms] 0] getInst]
      lassign [$root getLocation] x y
      insert_buffer -net [$port_net getName] -buffer_cell $master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_root_stage_$clock -net_name clknet_root_stage_$clock
    }
    puts "$clock: $count stages of $master ahead of its root buffer [$root getName]"
  }
}

proc is_tree_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![string match sram_clock* [$inst getName]]}
}

proc driver_inst {net} {
  lassign [net_driver $net] kind driver
  if {$kind ne "cell"} {
    return NULL
  }
  $driver getInst
}

# The tree nets a macro can hang from: down from its present tap to the leaf nearest its pin,
# then up to the net of the root buffer
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_buffer [driver_inst [[$inst findITerm clk] getNet]]
  if {$clock_buffer eq "NULL" || ![string match sram_clock* [$clock_buffer getName]]} {
    error "[$inst getName] has no clock buffer of its own"
  }
  set tap [[$clock_buffer findITerm A] getNet]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

  set below {}
  set net $tap
  while {1} {
    set nearest NULL
    set nearest_distance 1e30
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_buffer $load]} {
        continue
      }
      lassign [$load getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $load
      }
    }
    if {$nearest eq "NULL"} {
      break
    }
    set net [[$nearest findITerm Y] getNet]
    set below [linsert $below 0 $net]
  }

  set above {}
  set net $tap
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[driver_inst $net] eq "NULL"} {
      break
    }
    lappend above $net
  }

  set levels [concat $below [list $tap] $above]
  lappend macros [list $inst $clock_buffer $levels [llength $below]]
}
puts "macros: [llength $macros]"

# Slacks of one macro: setup at SS and hold at FF on its inputs and on the paths from its clock
# pin. The hold shortfall sums what each endpoint lacks of the margin.
proc macro_slacks {inst} {
  set cell [get_cells [$inst getName]]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  set count [expr {[llength $inputs] + 1000}]

  set input_setup 1e30
  foreach path [find_timing_paths -to $inputs -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1] {
    set input_setup [expr {min($input_setup, [get_property $path slack])}]
  }
  set read_setup 1e30
  foreach path [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1] {
    set read_setup [expr {min($read_setup, [get_property $path slack])}]
  }
  set input_short 0.0
  foreach path [find_timing_paths -to $inputs -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1] {
    set input_short [expr {$input_short + max(0.0, $::hold_margin - [get_property $path slack])}]
  }
  set read_short 0.0
  foreach path [find_timing_paths -from $clock_pin -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1] {
    set read_short [expr {$read_short + max(0.0, $::hold_margin - [get_property $path slack])}]
  }
  list $input_setup $read_setup $input_short $read_short
}

proc hang {clock_buffer net} {
  set input [$clock_buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "on global routes: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

# Every macro moves one level at a time together, since their inputs and read paths do not meet
set deepest 0
foreach macro $macros {
  set deepest [expr {max($deepest, [llength [lindex $macro 2]])}]
}
set table [open $out/taps.tsv w]
puts $table "macro\tlevel\tnet\tinput_setup_ps\tread_setup_ps\tinput_hold_short_ps\tread_hold_short_ps"
set trials [dict create]
for {set level 0} {$level < $deepest} {incr level} {
  global_route -start_incremental
  foreach macro $macros {
    lassign $macro inst clock_buffer levels
    hang $clock_buffer [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach macro $macros {
    lassign $macro inst clock_buffer levels
    if {$level >= [llength $levels]} {
      continue
    }
    set slacks [macro_slacks $inst]
    dict set trials [$inst getName] $level $slacks
    puts $table [join [concat [list [$inst getName] $level [[lindex $levels $level] getName]] \
      [lmap value $slacks { format %.1f $value }]] \t]
  }
}
close $table

# The level kept: least hold shortfall with setup at or above the floor on inputs and read data,
# the better setup between equal shortfalls, or the best setup where no level reaches the floor
global_route -start_incremental
set chosen [open $out/taps_chosen.tsv w]
puts $chosen "macro\tlevel_before\tlevel\tnet\tinput_setup_ps\tread_setup_ps\tinput_hold_short_ps\tread_hold_short_ps"
foreach macro $macros {
  lassign $macro inst clock_buffer levels present
  set name [$inst getName]
  set best {}
  dict for {level slacks} [dict get $trials $name] {
    lassign $slacks input_setup read_setup input_short read_short
    set setup [expr {min($input_setup, $read_setup)}]
    set short [expr {$input_short + $read_short}]
    set meets [expr {$setup >= $sram_tap_setup_floor}]
    if {$best eq ""} {
      set best [list $level $meets $short $setup]
      continue
    }
    lassign $best - best_meets best_short best_setup
    if {$meets > $best_meets
        || ($meets && $best_meets && ($short < $best_short - 0.5 || (abs($short - $best_short) <= 0.5 && $setup > $best_setup)))
        || (!$meets && !$best_meets && $setup > $best_setup)} {
      set best [list $level $meets $short $setup]
    }
  }
  set level [lindex $best 0]
  hang $clock_buffer [lindex $levels $level]
  puts $chosen [join [concat [list $name $present $level [[lindex $levels $level] getName]] \
    [lmap value [dict get $trials $name $level] { format %.1f $value }]] \t]
  puts "$name: clock tapped at level $level, [expr {$level - $present}] from the tree's choice"
}
close $chosen
global_route -end_incremental

estimate_parasitics -placement
report_corners $out

save_stage sram_taps
