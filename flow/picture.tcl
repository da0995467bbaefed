# Layout picture of the final DEF, about 800 pixels wide
foreach lef [split $::env(LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set resolution [expr {$width / 740.0}]

save_image -resolution $resolution $::env(PICTURE_OUT)
