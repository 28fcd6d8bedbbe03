# Picture of the patched top's register block, cells only, with the patch's cells marked

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set names {}
set channel [open $::env(PATCH_CELLS)]
foreach line [split [string trim [read $channel]] \n] {
  lappend names [lindex $line 0]
}
close $channel

proc draw_patch {} {
  global names
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -area $::env(PICTURE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_patch false
