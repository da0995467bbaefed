# Functional ECO, fill: the start layout's fillers and decaps go back where no new cell stands, under
# their own names, and new ones close the gaps that are left
source [file dirname [info script]]/eco_common.tcl

load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Boxes of the cells that the ECO added, by row
set occupied [dict create]
foreach inst [eco_insts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set dropped 0
set list [open $::env(ECO_FILLERS)]
while {[gets $list line] >= 0} {
  lassign $line name master x y orient
  set cell [$db findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span left right
      if {$left < $x2 && $right > $x} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $list

filler_placement $filler_masters
global_connect
check_placement -verbose
puts "ECO fill: $restored fillers and decaps back in place, $dropped under new cells"

save_touched_nets [touched_nets_in]
save_stage eco_fill
