# A picture of a layout from its DEF, for openroad -gui under an offscreen
# display. The LEFs come in PICTURE_LEFS, technology first.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The whole die, unless an area in microns is given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr { $value / double($dbu) } }]
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) != "" } {
  set area $::env(PICTURE_AREA)
}
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true

# The supply mesh on M8 and M9 would hide everything below it.
foreach layer {M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
exit
