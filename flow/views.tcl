# Hand-off views of the final layout, one step a session (VIEW_STEP)
source $::env(FLOW_SETTINGS)
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set step $::env(VIEW_STEP)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Timing steps read one corner's libraries alone, because with both loaded the fast view
# takes the slow clock-to-output delays.
set libs $::env(LIB_FILES)
if {[string match *_fast $step]} {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints of a mode behind the built tree. The timing views leave out the input drivers,
# which would otherwise count the slow BUFx2 into every arc of the model.
proc read_mode {sdc drivers} {
  set ::clock_tree_built 1
  if {[info exists ::env(TIMER_HOOK)]} {
    source $::env(TIMER_HOOK)
  }
  if {$drivers} {
    read_sdc $sdc
    return
  }
  set copy $::env(STAGE_OUT)/[file rootname [file tail $sdc]]_no_drivers.sdc
  set input [open $sdc]
  set output [open $copy w]
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $copy
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
}

# Liberty text of a model
proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

proc pin_header {port} {
  return [format {pin\("%s"\)\s*\{} [regsub -all {[][()\\.*+?^$|{}]} $port {\\&}]]
}

# First and last index of the brace group whose header, ending in its opening brace, matches
# the pattern
proc liberty_group {text pattern {from 0}} {
  if {![regexp -indices -start $from -- $pattern $text header]} {
    error "model: nothing matches $pattern"
  }
  set depth 0
  set length [string length $text]
  for {set index [lindex $header 1]} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      return [list [lindex $header 0] $index]
    }
  }
  error "model: the group of $pattern does not close"
}

# Earliest and latest arrival of a clock at its registers, by edge, with its port at one slew
proc clock_latency {clock port slew} {
  set_input_transition $slew $port
  with_output_to_variable report {
    report_clock_latency -clock $clock -include_internal_latency -digits 4
  }
  set latency {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      continue
    }
    if {[regexp {^(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      dict set latency $edge [list $early $late]
    }
  }
  if {[lsort [dict keys $latency]] ne {fall rise}} {
    error "report_clock_latency gave no rise and fall latency of [get_name $clock]"
  }
  return $latency
}

# Clock tree arcs with the derates. The model writer leaves the derates out of these arcs and
# the top applies none to them, so each table is measured again at its own slews, derates
# included, and its values are replaced.
proc derate_tree_arcs {model} {
  set text [read_text $model]
  set tables {}
  foreach clock [all_clocks] {
    set port [get_property $clock sources]
    lassign [liberty_group $text [pin_header [get_full_name $port]]] pin_start pin_end
    set from $pin_start
    while {[regexp -indices -start $from {timing\(\)\s*\{} $text found] && [lindex $found 0] < $pin_end} {
      lassign [liberty_group $text {timing\(\)\s*\{} $from] start end
      set from $end
      if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} [string range $text $start $end] -> side]} {
        continue
      }
      foreach edge {rise fall} {
        lassign [liberty_group $text [format {cell_%s\(\w+\)\s*\{} $edge] $start] table_start table_end
        regexp -start $table_start [format {cell_%s\((\w+)\)} $edge] $text -> template
        regexp -indices -start $table_start {values\([^)]*\)} $text values
        if {$table_end > $end || [lindex $values 1] > $table_end} {
          error "model: cell_$edge of a ${side}_clock_tree_path of [get_full_name $port] not understood"
        }
        lassign [liberty_group $text [format {lu_table_template\(%s\)\s*\{} $template]] template_start template_end
        set template_text [string range $text $template_start $template_end]
        if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $template_text]
            || [regexp {variable_2} $template_text]
            || ![regexp {index_1\s*\(\s*"([^"]*)"} $template_text -> slews]} {
          error "model: template $template is not a table of the clock port's slew"
        }
        lappend tables [list $values $clock $port $side $edge [split $slews ,]]
      }
    }
  }
  if {[llength $tables] != 4 * [llength [all_clocks]]} {
    error "model: [llength $tables] clock tree tables for [llength [all_clocks]] clocks"
  }

  # Measured first, then written from the end of the file backwards
  set rows {}
  foreach table $tables {
    lassign $table values clock port side edge slews
    set measured {}
    foreach slew $slews {
      set latency [dict get [clock_latency $clock $port $slew] $edge]
      lappend measured [format %.2f [lindex $latency [expr {$side eq "min" ? 0 : 1}]]]
    }
    set_input_transition 0 $port
    lappend rows [list {*}$values "values(\"[join $measured ,]\")"]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row first last replacement
    set text [string replace $text $first $last $replacement]
  }
  write_text $model $text
}

# Checks of some inputs against ideal clocks. The top bounds these inputs with
# -ignore_clock_latency, which a check arc cannot carry, so a second model is written with the
# clocks ideal, and their pin groups are taken from it. The ideal clocks keep the slews at the
# registers' clock pins, since the setup time depends on them.
proc ideal_clock_checks {model ports} {
  set clock_pins {}
  foreach port $ports {
    set registers [get_fanout -from [get_ports $port] -endpoints_only -only_cells]
    set found [get_pins -quiet -of_objects $registers -filter "is_register_clock == 1"]
    if {[llength $found] == 0} {
      error "$port reaches no register"
    }
    lappend clock_pins {*}$found
  }

  # Slews read while the clocks are still propagated
  set transitions {}
  foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
      foreach edge {rise fall} {
        foreach side {max min} {
          dict lappend transitions "[get_name $clock] $edge $side" [get_property $pin slew_${side}_$edge]
        }
      }
    }
  }
  unset_propagated_clock [all_clocks]
  dict for {key slews} $transitions {
    lassign $key clock edge side
    set_clock_transition -$edge -$side [tcl::mathfunc::$side {*}$slews] [get_clocks $clock]
  }
  set ideal [file rootname $model]_ideal.lib
  write_timing_model -library_name [file rootname [file tail $model]] $ideal

  set text [read_text $model]
  set ideal_text [read_text $ideal]
  set templates {}
  foreach port $ports {
    lassign [liberty_group $ideal_text [pin_header $port]] start end
    set group [string range $ideal_text $start $end]
    if {![regexp {timing_type\s*:\s*(setup|hold|recovery|removal)_} $group]} {
      error "model: $port has no check arc at ideal clocks"
    }
    foreach {- name} [regexp -all -inline {\((\w+)\)\s*\{} $group] {
      if {$name ne "scalar"} {
        lappend templates $name
      }
    }
    set group [regsub -all {\((\w+)\)(\s*\{)} $group {(ideal_\1)\2}]
    set group [string map {(ideal_scalar) (scalar)} $group]
    lassign [liberty_group $text [pin_header $port]] start end
    set text [string replace $text $start $end $group]
  }

  # The ideal model numbers its table templates apart, with index points of its own, so the
  # groups take theirs along under new names
  set last [lindex [regexp -all -indices -inline {lu_table_template\(\w+\)\s*\{} $text] end 0]
  lassign [liberty_group $text {lu_table_template\(\w+\)\s*\{} $last] - after
  foreach name [lsort -unique $templates] {
    if {[regexp [format {lu_table_template\(ideal_%s\)} $name] $text]} {
      error "model: it has a template ideal_$name already"
    }
    lassign [liberty_group $ideal_text [format {lu_table_template\(%s\)\s*\{} $name]] start end
    set template [regsub {^lu_table_template\(\w+\)} [string range $ideal_text $start $end] "lu_table_template(ideal_$name)"]
    set text [string cat [string range $text 0 $after] "\n  " $template [string range $text $after+1 end]]
    incr after [string length "\n  $template"]
  }
  write_text $model $text
  file delete $ideal
}

# The netlist for the top's tools leaves out the cells that only fill the rows
switch $step {
  lef_netlist {
    write_abstract_lef -bloat_occupied_layers $out/egc.lef
    write_verilog -remove_cells [concat $filler_masters $tap_master] $out/egc_logic.v
    read_mode $::env(FLOW_SDC) 1
    write_sdc -map_hpins $out/egc_func.sdc
  }
  sdc_shift {
    read_mode $::env(SHIFT_SDC_FILE) 1
    write_sdc -map_hpins $out/egc_shift.sdc
  }
  liberty_func_slow - liberty_func_fast - liberty_shift_slow - liberty_shift_fast {
    lassign [split $step _] - mode corner
    extract $out/egc_$corner.spef
    read_mode [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC_FILE)}] 0
    write_timing_model -library_name egc_${mode}_$corner $out/egc_${mode}_$corner.lib

    # Only where the settings ask for it, so that the models of releases 1.0 to 1.6 rebuild
    # unchanged. liberty_flat_latency lists the inputs that the top bounds with
    # -ignore_clock_latency.
    if {[info exists liberty_flat_latency]} {
      derate_tree_arcs $out/egc_${mode}_$corner.lib
      ideal_clock_checks $out/egc_${mode}_$corner.lib $liberty_flat_latency
    }
  }
}
