# Metal-only ECO, connection: the spare cells of the plan take the patch's nets in place of their
# ties, and the changed register inputs move onto the patch's outputs. No cell is added, removed,
# resized or moved, so only the routes change.
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]
set out $::env(STAGE_OUT)
set touched {}

proc escaped {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the base layout"
  }
  return $inst
}

# A reference of the plan as a net: the net of a base cell's pin, or a new net of the patch
proc plan_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  if {$kind eq "new"} {
    set net_name "eco_$::env(ECO_NAME)_[string trim $name _]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    return $net
  }
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } elseif {$kind in {base pin}} {
    set slash [string last / $name]
    set iterm [[find_cell [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
  } else {
    error "reference $ref is neither new nor in the base"
  }
  if {$net eq "NULL"} {
    error "reference $ref has no net in the base layout"
  }

  # A port register's output net stays as it is, so that no arc of the abstract moves
  if {[llength [$net getBTerms]] > 0} {
    error "reference $ref is the net of port [[lindex [$net getBTerms] 0] getName]"
  }
  return $net
}

# Only a free spare may be taken: its inputs still on its own group's ties and its output open
proc check_free {inst} {
  regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "D" && [$net getName] ne "${group}_low"} {
        error "spare flop [$inst getName] is in use"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1} {
        error "spare [$inst getName] is in use"
      }
    } elseif {[$net getName] ni [list ${group}_low ${group}_high]} {
      error "spare [$inst getName] is in use"
    }
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_held
    lappend ::touched [$old getName]
  }
  lappend ::touched [$net getName]
}

set used [open $out/spares_used.txt w]
puts $used "# spare cell, master, what it takes over, distance in um (written by flow/spare_connect.tcl)"
set table [open $::env(SPARE_PLAN)]
set gates 0
set flops 0
set joins 0
set reties 0
set port_moves 0
set ports 0
while {[gets $table line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    gate {
      lassign $fields kind spare master source distance refs
      set inst [find_cell $spare]
      if {[[$inst getMaster] getName] ne $master} {
        error "$spare is a [[$inst getMaster] getName], not a $master"
      }
      check_free $inst
      foreach item [split $refs " "] {
        lassign [split $item =] pin ref
        move_pin [$inst findITerm $pin] [plan_net [string range $item [expr {[string length $pin] + 1}] end]]
      }
      puts $used "$spare $master $source $distance"
      incr gates
    }
    flop {
      lassign $fields kind spare master source distance
      set inst [find_cell $spare]
      check_free $inst

      # The flop's clock must come from an ungated leaf, as the new register's does
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] driver_kind driver
        if {$driver_kind ne "cell"} {
          break
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
          error "spare flop $spare is behind clock gate [[$driver getInst] getName]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      puts $used "$spare $master $source $distance"
      incr flops
    }
    retie {
      # A pin of a spare that an earlier revision took goes back to its group's low tie
      lassign $fields kind spare pin
      set inst [find_cell $spare]
      regexp {^(spare_[a-z]+[0-9]+)_} $spare -> group
      set low [$block findNet ${group}_low]
      if {$low eq "NULL"} {
        error "no low tie net ${group}_low for $spare"
      }
      move_pin [$inst findITerm $pin] $low
      puts $used "$spare [[$inst getMaster] getName] retie_$pin 0.0"
      incr reties
    }
    join {
      lassign $fields kind pin_ref ref
      set name [string range $pin_ref 5 end]
      set slash [string last / $name]
      set iterm [[find_cell [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
      move_pin $iterm [plan_net $ref]
      incr joins
    }
  }
}
close $table
close $used

# Output ports on a driver of their own: every other load of a port's net moves onto the net
# ahead of the port buffer, which needs no cell
if {[info exists ::env(ECO_PORT_DRIVERS)] && $::env(ECO_PORT_DRIVERS)} {
  set moves [open $out/port_moves.tsv w]
  puts $moves "# port\tbuffer\tport net\tinput net\tloads moved (written by flow/spare_connect.tcl)"
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $driver] != 1} {
      error "port [$bterm getName] has [llength $driver] cell drivers"
    }
    set buffer [[lindex $driver 0] getInst]
    set inputs {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "the driver [$buffer getName] of port [$bterm getName] is not a buffer"
    }
    set input_net [[lindex $inputs 0] getNet]
    set names {}
    foreach iterm $loads {
      move_pin $iterm $input_net
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts $moves "[$bterm getName]\t[$buffer getName]\t[$net getName]\t[$input_net getName]\t[join $names " "]"
    incr port_moves [llength $loads]
    incr ports
  }
  close $moves
  puts "port drivers: $port_moves loads of $ports output ports moved ahead of their port buffers"
}

# The taken spares, in the picture's format
set marked [open $out/spares_marked.tsv w]
set file [open $out/spares_used.txt]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    puts $marked "register\t[lindex $line 0]"
  }
}
close $file
close $marked

# The route stage reconnects a pin of every touched net, so a tie net that the change touched is
# no longer held. Nets left without any pin go.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

puts "spare connection: $gates gates and $flops flops taken, $reties pins tied back, $joins register inputs moved, [llength [lsort -unique $touched]] nets touched"
save_touched_nets $touched

# A route that keeps the wires splices them from this stage's DEF
if {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)} {
  write_def $out/spare_connect.def
}
save_stage spare_connect
