# Pictures of a placed level and of its estimated congestion

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The viewer leaves out cells that come to less than a pixel, so a level as
# wide as the top needs a wider picture (IMAGE_WIDTH) to show them.
set ::image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# Display settings act only once the viewer runs, so the drawing is a script
# that the viewer runs and then closes.
proc draw_views {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::image_width $::env(IMAGE)

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width $::image_width [file rootname $::env(IMAGE)].congestion.png
}
gui::show draw_views false
