# ----------------------------------------------------------------------------
# routed_image.tcl : picture of the routed layout
# ----------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps on M7 and M8 would cover the whole block, so the grid is
# left out. Drawn at 0.1 um a pixel, below which cells are not drawn, and
# scaled down afterwards.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.1 $::env(IMAGE_FILE)
