# Leakage of the final layout at one corner, by Vt flavor and for the macros
source [file dirname [info script]]/common.tcl
set out $::env(LEAKAGE_OUT)
file mkdir $out

read_libraries
read_db $::env(STAGE_IN)
read_wire_values

# The port budgets follow the mean clock arrival, so the wires come before the constraints.
# The functional constraints hold scan_en at 0, and the scan flops' leakage depends on that state.
read_spef $::env(FINAL_SPEF)
read_sdc $::env(FLOW_SDC)
source $::env(TIMER_HOOK)
set_propagated_clock [all_clocks]

# Cells by group
set db [ord::get_db]
set flavors {L LVT SL SLVT R RVT}
set groups [dict create LVT {} SLVT {} RVT {} macros {}]
set physical 0
set modeled [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $modeled $master]} {
    dict set modeled $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  set type [[$db findMaster $master] getType]

  # Fill, decap and tap cells have no Liberty view and no leakage in the kit
  if {![dict get $modeled $master]} {
    if {$type ni {CORE_SPACER CORE_WELLTAP}} {
      error "[get_full_name $cell] ($master) has no Liberty view at this corner"
    }
    incr physical
    continue
  }

  if {$type eq "BLOCK"} {
    dict lappend groups macros $cell
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    dict lappend groups [dict get $flavors $suffix] $cell
  } else {
    error "[get_full_name $cell] ($master) is neither a macro nor of a known Vt flavor"
  }
}

# Totals, then every group's cells
report_power -digits 6 > $out/total.rpt
set counts [open $out/cells.tsv w]
puts $counts "group\tcells"
dict for {group cells} $groups {
  puts $counts "$group\t[llength $cells]"
  if {[llength $cells]} {
    report_power -instances $cells -format json -digits 6 > $out/$group.json
  } else {
    set empty [open $out/$group.json w]
    puts $empty {[]}
    close $empty
  }
}
puts $counts "physical\t$physical"
close $counts
