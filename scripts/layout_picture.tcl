# Writes a PNG of a layout from its DEF. Run with openroad under QT_QPA_PLATFORM=offscreen:
#   openroad -exit scripts/layout_picture.tcl with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG and PICTURE_WIDTH set
foreach lef [split $env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# The power mesh would hide the cells, so its wires are dropped from the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)
