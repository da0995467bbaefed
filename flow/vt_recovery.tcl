# Vt recovery on the routed layout. Cells with setup slack to spare move one Vt up (SLVT to LVT,
# LVT to RVT), in rounds from the largest slack down. After each round every moved cell on a path
# that lost slack below the floor goes back. A flavor swap keeps the footprint and the pins, so
# the routes and the ECO's extraction stay valid.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

set out $::env(STAGE_OUT)
load_corners {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_parasitics [file dirname $::env(STAGE_IN)]/eco.spef
}

proc flavor_up {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoint slacks at the slow corner, below a bound
proc slow_endpoints {bound} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $bound -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Registers, clock gates and the clock tree stay as they are, since their clock pins and delays
# set the skew, and so do the cells that the repairs must keep
set db [ord::get_db]
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    dict set fixed $inst 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set fixed $inst 1
    }
  }
}

# Endpoints where later metal-only changes land keep a floor of their own where the settings name
# them, or what they had if that is less
set guard_pins [expr {[info exists recovery_guard_pins] ? $recovery_guard_pins : {}}]
set bound [expr {[llength $guard_pins] ? max($recovery_setup_margin, $recovery_guard_margin) : $recovery_setup_margin}]

proc floor_of {pin} {
  foreach pattern $::guard_pins {
    if {[string match $pattern $pin]} {
      return $::recovery_guard_margin
    }
  }
  return $::recovery_setup_margin
}

# An endpoint under its floor counts as lost once it falls by more than the tolerance, or by any
# amount where it is guarded
set tolerance [expr {[info exists recovery_loss_tolerance] ? $recovery_loss_tolerance : 0.01}]

set before [slow_endpoints $bound]
puts "Vt recovery: [dict size $before] endpoints already under $bound ps, worst [corner_slack slow max] ps"
set moved_total 0
foreach threshold $recovery_rounds {
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict exists $fixed $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set target [flavor_up [[$inst getMaster] getName]]
    if {$target eq "" || [$db findMaster $target] eq "NULL"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $threshold} {
      continue
    }
    dict set moved $inst [[$inst getMaster] getName]
    replace_cell [$inst getName] $target
  }

  # Cells back where a slower flavor would drive a slew over the flow's bound
  set restored 0
  dict for {inst master} $moved {
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $recovery_max_slew} {
      replace_cell [$inst getName] $master
      dict unset moved $inst
      incr restored
    }
  }

  # Cells back on each path that fell under the floor, or lost slack where it was under already
  for {set pass 0} {$pass < 50} {incr pass} {
    set lost {}
    dict for {pin slack} [slow_endpoints $bound] {
      if {[llength $guard_pins] && $slack >= [floor_of $pin]} {
        continue
      }
      set allowed [expr {[floor_of $pin] == $recovery_setup_margin ? $tolerance : 0.01}]
      if {![dict exists $before $pin] || $slack < [dict get $before $pin] - $allowed} {
        lappend lost $pin
      }
    }
    if {![llength $lost]} {
      break
    }
    set undone 0
    set ends {}
    foreach name $lost {
      lappend ends {*}[expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    }
    foreach path [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count [llength $lost] -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [$block findITerm [get_full_name [get_property $point pin]]]
        if {$iterm eq "NULL"} {
          continue
        }
        set suspects [list [$iterm getInst]]
        if {[$iterm isOutputSignal]} {
          foreach load [[$iterm getNet] getITerms] {
            lappend suspects [$load getInst]
          }
        }
        foreach inst $suspects {
          if {[dict exists $moved $inst]} {
            replace_cell [$inst getName] [dict get $moved $inst]
            dict unset moved $inst
            incr undone
          }
        }
      }
    }
    incr restored $undone

    # Whatever else the round did to these paths, it is taken back whole
    if {$undone == 0} {
      dict for {inst master} $moved {
        replace_cell [$inst getName] $master
        incr restored
      }
      set moved {}
    }
  }
  puts "Vt recovery at $threshold ps: [expr {[dict size $moved] + $restored}] cells moved up, $restored back, worst [corner_slack slow max] ps"
  incr moved_total [dict size $moved]
}
puts "Vt recovery: $moved_total cells kept one Vt up, slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

save_stage vt_recovery

# Slacks of the guarded endpoints before and after, the budget of a later metal-only change
if {[llength $guard_pins]} {
  set report [open $out/guard_slacks.rpt w]
  puts $report "# endpoint slack_before_ps slack_after_ps floor_ps (slow corner, endpoints under $bound ps)"
  set after [slow_endpoints $bound]
  foreach pin [lsort [dict keys [dict merge $before $after]]] {
    if {[floor_of $pin] != $recovery_guard_margin} {
      continue
    }
    set old [expr {[dict exists $before $pin] ? [format %.1f [dict get $before $pin]] : "-"}]
    set new [expr {[dict exists $after $pin] ? [format %.1f [dict get $after $pin]] : "-"}]
    puts $report "$pin $old $new $recovery_guard_margin"
  }
  close $report
}
report_corners $out
