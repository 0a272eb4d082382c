# ----------------------------------------------------------------------------
# layout_image.tcl : placement and congestion pictures
# ----------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The supply grid would hide the cells, so it is left out of the pictures.
# They are drawn at 0.1 um a pixel, below which cells are not drawn, and
# scaled down afterwards.
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution 0.1 $::env(IMAGE_DIR)/rxdf_placement.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The placement's wire estimate as a heat map, with each gcell that the
# global route left over capacity drawn as a hatched box.
set report [open $::env(IMAGE_MARKERS)]
set marked 0
foreach line [split [read $report] \n] {
  if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
    odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    incr marked
  }
}
close $report
puts "Congestion picture: $marked overflowing gcells"

save_image -resolution 0.1 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(IMAGE_DIR)/rxdf_congestion.png
