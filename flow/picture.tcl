foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# A picture for the documents is given its width in pixels, and the stage pictures keep a
# fixed scale.
set resolution 0.05
if {[info exists ::env(WIDTH)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set resolution [expr {[$die dx] / double([$block getDbUnitsPerMicron]) / $::env(WIDTH)}]
}
save_image -resolution $resolution $::env(IMAGE)
