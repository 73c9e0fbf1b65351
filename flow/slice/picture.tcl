# Pictures of the routed slice: the whole block and the lane channels

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
# A picture for the documents sets its width in pixels
if {[info exists ::env(PICTURE_WIDTH)]} {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} else {
  save_image -resolution 0.1 $::env(PICTURE_FILE)
}

# The zoom spans both lane channels and the macro edges beside them, over
# the lower third of the macros where the read data pins sit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 1e9
set x1 0
set y0 1e9
set y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *lane* [$inst getName]]} {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set width [expr {($x1 - $x0) / double($dbu)}]
set height [expr {($y1 - $y0) / double($dbu)}]
set area [list [expr {$x0 / double($dbu) + 0.1 * $width}] [expr {$y0 / double($dbu) - 4.0}] \
  [expr {$x0 / double($dbu) + 0.9 * $width}] [expr {$y0 / double($dbu) + 0.35 * $height}]]
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/V5" visible false
save_image -area $area -resolution 0.02 $::env(PICTURE_ZOOM_FILE)
