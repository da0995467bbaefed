# egc_top with egc as its Liberty model (TOP_BLOCK=model) or as its routed netlist (flat), one mode and corner a session
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}

# Block and top
set block $::env(TOP_BLOCK)
if {$block eq "model"} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_MODEL)
  read_verilog $::env(TOP_NETLIST)
  link_design egc_top
} else {
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier egc_top
  read_spef -path u_egc $::env(BLOCK_SPEF)
}

# Constraints
set ::egc_top_corner $::env(TOP_CORNER)
read_sdc $::env(TOP_SDC)
if {[info exists ::env(TIMER_HOOK)]} {
  source $::env(TIMER_HOOK)
}

# Worst setup and hold slack of every data port, with the far end and clock of that path
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set out [open $::env(TOP_OUT).tmp w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set input [expr {[get_property $port direction] eq "input"}]
  foreach {check side} {setup max hold min} {
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set found {none - -}
    foreach end $ends {
      set slack [get_property $end slack]
      if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
        set far [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]
        set clock [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]
        set found [list $slack [get_full_name $far] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
      }
    }
    puts $out [join [list port $name $check {*}$found] \t]
  }
}

# Insertion delay of each clock port, with a macro's own tree inside it
with_output_to_variable latency {
  report_clock_latency -include_internal_latency -digits 2
}
foreach line [split $latency \n] {
  puts $out "latency\t$line"
}
close $out
file rename -force $::env(TOP_OUT).tmp $::env(TOP_OUT)
