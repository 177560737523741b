# Layout picture of one database, for the documents (PICTURE_ODB, PICTURE_PNG, PICTURE_RESOLUTION in um a pixel)
read_db $::env(PICTURE_ODB)

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

gui::show "save_picture" false
