# Top layout pictures from a DEF, for openroad under QT_QPA_PLATFORM=offscreen
#   PICTURE_ZOOM_FILE, when set, gets the channel between the middle slices and the strip above it

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
# A picture for the documents sets its width in pixels
if {[info exists ::env(PICTURE_WIDTH)]} {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} else {
  save_image -resolution 0.25 $::env(PICTURE_FILE)
}

if {[info exists ::env(PICTURE_ZOOM_FILE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[$block findInst u_slice_3] getBBox]
  set east [[$block findInst u_slice_4] getBBox]
  set die [$block getDieArea]
  set x0 [expr {([$west xMax] - 12 * $dbu) / double($dbu)}]
  set x1 [expr {([$east xMin] + 12 * $dbu) / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set y0 [expr {$y1 - 60.0}]
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/V6" visible false
  save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.01 $::env(PICTURE_ZOOM_FILE)
}
