# Power, area and hold-buffer data of a layout, one step a session (BREAKDOWN_STEP)
source [file dirname [info script]]/common.tcl
set out $::env(BREAKDOWN_OUT)
set step $::env(BREAKDOWN_STEP)
file mkdir $out

# Names of the hold buffers in an earlier stage's database, to tell when each was added
if {$step eq "names"} {
  read_db $::env(STAGE_IN)
  set names [open $out/holds.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $names [$inst getName]
    }
  }
  close $names
  exit
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_wire_values
set block [ord::get_db_block]

# A routed layout is timed on its extracted wires, a placed one on estimates as repair saw it.
# The port budgets follow the mean clock arrival, so the wires come before the constraints.
if {[info exists ::env(BREAKDOWN_SPEF)]} {
  read_spef $::env(BREAKDOWN_SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}
set ::clock_tree_built 1
if {[info exists ::env(SCAN_EN_FREE)]} {
  set ::egc_scan_en_free 1
}
read_sdc $::env(MODE_SDC)
source $::env(TIMER_HOOK)
set_propagated_clock [all_clocks]

proc picoseconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Clock input of a register, clock gate or macro
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Cells of a clock path from the leaf driver up to the port
proc clock_path {inst} {
  set path {}
  set net [[clock_iterm $inst] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return $path
    }
    set cell [$driver getInst]
    lappend path $cell
    set input [clock_iterm $cell]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  error "clock path of [$inst getName] is too deep"
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

switch $step {
  power {
    read_vcd -nets -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_VCD)
    report_activity_annotation > $out/annotation.rpt
    report_power -digits 4 > $out/groups.rpt

    # Clock network: every cell on the clock path of a register, clock gate or macro, and
    # whether a clock gate stands above it. The database escapes the brackets in names, the
    # timer does not.
    set clock_cells [dict create]
    set gated [dict create]
    foreach inst [$block getInsts] {
      if {[clock_iterm $inst] eq "NULL" || [[clock_iterm $inst] getNet] eq "NULL"} {
        continue
      }
      set below {}
      foreach cell [clock_path $inst] {
        set name [string map {\\ {}} [$cell getName]]
        dict set clock_cells $name 1
        if {[string match ICG* [[$cell getMaster] getName]]} {
          foreach lower [concat [list [string map {\\ {}} [$inst getName]]] $below] {
            dict set gated $lower 1
          }
        }
        lappend below $name
      }
    }

    set footprints [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      dict set footprints [$master getName] [expr {[ord::dbu_to_microns [$master getWidth]] * \
        [ord::dbu_to_microns [$master getHeight]]}]
    }

    set cells [open $out/cells.tsv w]
    puts $cells "name\tmaster\tarea\tfootprint\tsequential\tmemory\tclock_gate\tclock_tree\tgated"
    foreach cell [get_cells *] {
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set flags [lmap property {is_sequential is_memory is_clock_gate} { get_property $cell $property }]
      puts $cells [join [list $name $master [get_property $cell area] [dict get $footprints $master] {*}$flags \
        [dict exists $clock_cells $name] [dict exists $gated $name]] \t]
    }
    close $cells
    report_power -instances [get_cells *] -format json -digits 6 > $out/power.json

    # Nets by where their pins' activity came from. The timer gives the pins of an ungated
    # clock net the clock's own rate, which wins over the dump.
    set sources [dict create]
    foreach net [get_nets *] {
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] == 0} {
        continue
      }
      dict incr sources [join [lsort -unique [lmap pin $pins { lindex [get_property $pin activity] 2 }]] +]
    }
    set summary [open $out/nets.tsv w]
    dict for {source count} $sources {
      puts $summary "$source\t$count"
    }
    close $summary

    # The registers and macros again with every pin but the clock held still at its own duty.
    # What internal power is left comes from the clock pin alone. The duties are all read
    # before the first is set, because each setting makes the next reading propagate anew.
    set clocked [get_cells -quiet * -filter "(is_sequential || is_memory) && !is_clock_gate"]
    set held {}
    foreach cell $clocked {
      foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} {
          lappend held $pin [lindex [get_property $pin activity] 1]
        }
      }
    }
    foreach {pin duty} $held {
      set_power_activity -pins $pin -activity 0 -duty $duty
    }
    report_power -instances $clocked -format json -digits 6 > $out/clock_pins.json
  }

  timing {
    # Worst early path of every endpoint, and of every path through each hold buffer
    proc path_fields {path} {
      set start [get_property $path startpoint]
      set start_name [get_full_name $start]
      set points [get_property $path points]
      set launch [get_property [lindex $points 0] arrival]
      if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            set launch [get_property $pin arrival_min_rise]
          }
        }
      }
      set holds 0
      set hold_delay 0.0
      set previous ""
      foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[^/]*)/Y$} $pin -> cell] && $previous eq "$cell/A"} {
          incr holds
          set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        }
        set previous $pin
        set previous_arrival $arrival
      }
      list [get_full_name [get_property $path endpoint]] $start_name [format %.3f [get_property $path slack]] \
        [format %.3f $launch] [picoseconds [$path target_clk_delay]] [picoseconds [$path crpr]] \
        [picoseconds [$path margin]] [format %.3f [get_property $path arrival]] \
        [format %.3f [get_property $path required]] $holds [format %.3f $hold_delay]
    }
    set path_header "endpoint\tstartpoint\tslack\tlaunch\tcapture\tcrpr\tmargin\tarrival\trequired\tholds\thold_delay"

    set ends [open $out/ends.tsv w]
    puts $ends $path_header
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      puts $ends [join [path_fields $path] \t]
    }
    close $ends

    # Hold buffers: the pin that drives a run of them, the pins that the run drives, and the
    # worst path through each
    proc hold_ends {inst} {
      set ends {}
      set pending [list [[$inst findITerm Y] getNet]]
      while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          if {[is_hold $sink]} {
            lappend pending [[$sink findITerm Y] getNet]
          } else {
            lappend ends "[$sink getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ends [$bterm getName]
        }
      }
      return $ends
    }

    proc hold_start {inst} {
      set net [[$inst findITerm A] getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
          return $driver
        }
        if {$kind ne "cell"} {
          return none
        }
        set cell [$driver getInst]
        if {![is_hold $cell]} {
          return "[$cell getName]/[[$driver getMTerm] getName]"
        }
        set net [[$cell findITerm A] getNet]
      }
      error "hold buffers behind [$inst getName] run too deep"
    }

    set holds [open $out/holds.tsv w]
    puts $holds "name\tmaster\tdriver\tends\t$path_header"
    foreach inst [$block getInsts] {
      if {![is_hold $inst]} {
        continue
      }
      set name [$inst getName]
      set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
      set fields [expr {$path eq "" ? [lrepeat 11 -] : [path_fields $path]}]
      puts $holds [join [list $name [[$inst getMaster] getName] [hold_start $inst] [join [hold_ends $inst] " "] \
        {*}$fields] \t]
    }
    close $holds

    # Scan steps: the cells between one chain member and the next, found backwards from the
    # scan input, and the clock leaves and gates of both ends
    proc step_cells {net} {
      set cells {}
      for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
          return [list $cells $driver]
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
          return [list $cells [$cell getName]]
        }
        lappend cells [$cell getName]
        set net [[$cell findITerm A] getNet]
      }
      error "scan step into [$net getName] runs too deep"
    }

    proc clock_fields {inst} {
      if {$inst eq ""} {
        return [list - - - - - -]
      }
      set path [clock_path $inst]
      set gates {}
      foreach cell $path {
        if {[string match ICG* [[$cell getMaster] getName]]} {
          lappend gates [$cell getName]
        }
      }
      set parent [expr {[llength $path] > 1 ? [[lindex $path 1] getName] : "-"}]
      set pin [get_pins [$inst getName]/CLK]
      list [[[clock_iterm $inst] getNet] getName] [[lindex $path 0] getName] $parent \
        [expr {[llength $gates] ? [join $gates ,] : "-"}] [format %.3f [get_property $pin arrival_min_rise]] \
        [format %.3f [get_property $pin arrival_max_rise]]
    }

    set steps [open $out/steps.tsv w]
    puts $steps "chain\tposition\tlaunch\tcapture\tcells\tholds\tlaunch_net\tlaunch_leaf\tlaunch_parent\tlaunch_gates\tlaunch_early\tlaunch_late\tcapture_net\tcapture_leaf\tcapture_parent\tcapture_gates\tcapture_early\tcapture_late"
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set launch ""
      set position 0
      while {1} {
        lassign [scan_step $net] next ports
        if {[llength $next] > 1} {
          error "net [$net getName] of chain $chain reaches [llength $next] scan inputs"
        }
        set capture [lindex $next 0]
        if {$capture eq ""} {
          set end [$block findBTerm "scan_out\[$chain\]"]
          if {"scan_out\[$chain\]" ni $ports} {
            error "chain $chain does not end at scan_out\[$chain\]"
          }
          lassign [step_cells [$end getNet]] cells source
          set capture_name [$end getName]
        } else {
          lassign [step_cells [[$capture findITerm SI] getNet]] cells source
          set capture_name [$capture getName]
        }
        set launch_name [expr {$launch eq "" ? "scan_in\[$chain\]" : [$launch getName]}]
        if {$source ne $launch_name} {
          error "scan input of $capture_name is driven from $source, not $launch_name"
        }
        set hold_count [llength [lsearch -all -glob $cells hold*]]
        puts $steps [join [list $chain $position $launch_name $capture_name [expr {[llength $cells] ? [join $cells ,] : "-"}] \
          $hold_count {*}[clock_fields $launch] {*}[clock_fields $capture]] \t]
        if {$capture eq ""} {
          break
        }
        set launch $capture
        set net [[$capture findITerm QN] getNet]
        incr position
      }
    }
    close $steps
  }

  trial {
    # The hold buffers that the final timing finds unneeded, taken out, with the wires of both
    # netlists estimated from placement
    proc early_ends {} {
      set below_margin 0
      set below_zero 0
      set worst ""
      foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::hold_margin] {
        set slack [get_property $path slack]
        incr below_margin
        if {$slack < 0} {
          incr below_zero
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      list $below_margin $below_zero [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    }

    set list [open $::env(BREAKDOWN_HOLDS)]
    set names [split [string trim [read $list]] \n]
    close $list
    set results [open $out/trial.tsv w]
    puts $results "netlist\thold_buffers\tbelow_margin\tbelow_zero\tworst"
    puts $results [join [list kept [llength [get_cells -quiet hold*]] {*}[early_ends]] \t]
    remove_buffers [get_cells $names]
    estimate_parasitics -placement
    puts $results [join [list removed [llength [get_cells -quiet hold*]] {*}[early_ends]] \t]
    close $results
  }

  default {
    error "unknown step $step"
  }
}
