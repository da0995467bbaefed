# Spare rules of the placed-design check, seen to fail: one spare gate moved into the keep-out,
# one with an input off its group's ties and one without dont_touch, in a copy of the placed layout
source [file dirname [info script]]/../flow/common.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_grid*_nand2x1_1 [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] < 3} {
  error "fewer than three spare NAND2 cells to damage"
}
lassign $spares moved rewired loose

set core [$block getCoreArea]
$moved setLocation [expr {[$core xMax] - [ord::microns_to_dbu 5.0]}] [expr {[$core yMax] - [ord::microns_to_dbu 5.0]}]
set input [$rewired findITerm A]
$rewired setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
$rewired setDoNotTouch 1
$loose setDoNotTouch 0

write_db $::env(FAULT_DB)
puts "damaged [$moved getName] (moved), [$rewired getName] (rewired), [$loose getName] (loose)"
