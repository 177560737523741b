# Layout picture of a level for the documents, about 800 pixels across

# The database is read first, and the picture is taken once the offscreen viewer runs.
if { ![info exists ::picture_script] } {
  set ::picture_script [file normalize [info script]]
  read_db $::env(PICTURE_ODB)
  gui::show "source $::picture_script" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
  save_image -resolution [expr {$width / 800.0}] $::env(PICTURE_PNG)
}
