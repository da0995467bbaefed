# Scan swap: every flip-flop becomes its scan twin, with SE on scan_en
source [file dirname [info script]]/common.tcl

load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ASAP7 twins keep drive and Vt: DFFHQNx2_ASAP7_75t_SL becomes SDFHx2_ASAP7_75t_SL. Their
# only output is QN, as on the plain flop, so the function is unchanged. The twin has two pins
# more, which swapMaster refuses, so each flop is made anew under its own name.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DH|DL)} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
if {[llength $missing]} {
  error "registers without a scan twin: [lrange $missing 0 19]"
}
puts "scan swap: $swapped flip-flops"

save_stage scan_swap
