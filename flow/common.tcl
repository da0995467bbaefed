# Shared loading of libraries, databases and constraints for the layout stages
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Scan enable stays free in the layout so that repairs see the shift paths too
proc read_constraints {} {
  set ::egc_scan_en_free 1
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(TIMER_HOOK)]} {
    source $::env(TIMER_HOOK)
  }
}

proc load_stage {} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_wire_values
  read_constraints
}

proc save_stage {name} {
  write_db $::env(STAGE_OUT)/$name.odb
}

# Hold repair, with the delay cells that are barred elsewhere allowed for it where the settings
# name any
proc repair_hold {} {
  if {[llength $::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  if {[llength $::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

proc microns {value} {
  ord::microns_to_dbu $value
}

# Clock source of a net, through buffers, inverters and clock gates
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

proc clock_source {net} {
  global clock_of_net
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_of_net($net)]} {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set clock_of_net($start) $driver
      return $driver
    }
    if {$kind ne "cell"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind net [$start getName]"
}

# Scan inputs that a net reaches through the buffers and inverters that repair may put on a
# shift path, with the ports on the way and the names of those cells
proc scan_step {net} {
  set next {}
  set ports {}
  set cells {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
        lappend cells [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $next $ports $cells
}
