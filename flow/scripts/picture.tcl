# Pictures of a level from its DEF, and of the estimated congestion of a placement

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The viewer leaves out cells that come to less than a pixel, so a level as
# wide as the top needs a wider picture (IMAGE_WIDTH) to show them.
set ::image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# Display settings act only once the viewer runs, so the drawing is a script
# that the viewer runs and then closes. Supply nets are left out, since the
# top's mesh would cover everything else.
proc draw_views {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::image_width $::env(IMAGE)

  if {$::env(PICTURE_CONGESTION)} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width $::image_width [file rootname $::env(IMAGE)].congestion.png
  }
}
gui::show draw_views false
