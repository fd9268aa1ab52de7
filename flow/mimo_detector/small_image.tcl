# SMALL PICTURE OF THE ROUTED TOP
# The README's picture: the routing view of the final report, signal nets only, at a width of about 420
# pixels. Saving needs the GUI's event loop, so the drawing runs through gui::show.
read_db $::env(IMAGE_ODB)
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::image_resolution [expr {$width / 420.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::image_resolution $::env(IMAGE_OUT)
} false
