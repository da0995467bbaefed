# Functional ECO, cone copy: the new and changed registers' cones from the patched synthesis go
# into the routed database, the changed registers' inputs move onto them, and the base cells that
# are left without loads come out
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]
set db [ord::get_db]
set touched {}

# Nets of the copy by their names in the patched netlist
proc new_net {name} {
  set block [ord::get_db_block]
  set full "${::eco_prefix}net_[string trim $name _]"
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
  }
  return $net
}

# A base net, found by the pin that drives it in the base synthesis, or a port's net
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind target
  switch $kind {
    new {
      return [new_net $target]
    }
    port {
      set net [[$block findBTerm $target] getNet]
    }
    base {
      set slash [string last / $target]
      set inst [$block findInst [string range $target 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no base cell [string range $target 0 [expr {$slash - 1}]]"
      }
      set net [[$inst findITerm [string range $target [expr {$slash + 1}] end]] getNet]
    }
    default {
      error "reference $reference is not handled"
    }
  }
  if {$net eq "NULL"} {
    error "reference $reference has no net"
  }
  return $net
}

# New flip-flops go in as their scan twins, as the scan swap makes them, so that placement sees
# their final size. The scan pins are joined by the scan stage.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    return $master
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Registers and gates
set added 0
foreach row [eco_table] {
  lassign $row kind name master pins
  if {$kind ni {register cell}} {
    continue
  }
  set cell_master [$db findMaster [scan_twin $master]]
  if {$cell_master eq "NULL"} {
    error "no master [scan_twin $master]"
  }
  set inst [odb::dbInst_create $block $cell_master [eco_name $kind $name]]
  if {$inst eq "NULL"} {
    error "cell [eco_name $kind $name] could not be made"
  }
  foreach pin_reference [split $pins " "] {
    set equals [string first = $pin_reference]
    set pin [string range $pin_reference 0 [expr {$equals - 1}]]
    set net [reference_net [string range $pin_reference [expr {$equals + 1}] end]]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
  incr added
}

# Changed registers' inputs onto the copied cones
set joined 0
foreach row [eco_table] {
  lassign $row kind name pin reference
  if {$kind ne "join"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  lappend touched [$old getName] [$net getName]
  incr joined
}

# Base cells left without loads, repeated until none is left. Registers, macros and physical
# cells never go.
proc unloaded {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL" || [$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [$block getInsts]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[string match $eco_prefix* [$inst getName]] || ![unloaded $inst]} {
      continue
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
      }
      lappend touched [$net getName]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend next [[$other getInst] getName]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  set candidates {}
  foreach name [lsort -unique $next] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend candidates $inst
    }
  }
}

set existing {}
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend existing $name
  }
}
set list [open $::env(STAGE_OUT)/removed_cells.txt w]
puts $list [join [lsort $removed] \n]
close $list
puts "cone copy: $added cells added, $joined register inputs joined, [llength $removed] cells without loads removed, [llength $existing] nets touched"

global_connect
save_touched_nets $existing
save_stage eco_copy
