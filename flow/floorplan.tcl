# ----------------------------------------------------------------------------
# floorplan.tcl : outline and core sized from the netlist
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area at the start of placement, scan flops in
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if { $twin != "" && ![is_synchronizer [$inst getName]] } {
    set master [$db findMaster $twin]
    incr scan_count
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ----------------------------------------------------------------------------
# Core for the starting utilization, die at the outline's aspect
# ----------------------------------------------------------------------------
# The die is aspect times as wide as high, with one margin on every side, so
# (aspect * core_height + 2 * (aspect - 1) * margin) * core_height = core_area.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect      [expr { 1.0 / $::env(CORE_ASPECT_RATIO) }]
set margin      $::env(CORE_MARGIN)
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set linear      [expr { 2.0 * ($aspect - 1.0) * $margin }]
set core_height [expr { (-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_target)) / (2.0 * $aspect) }]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height  [expr { double([$site getHeight]) / $dbu }]
set site_width  [expr { double([$site getWidth]) / $dbu }]
set rows        [expr { round($core_height / $row_height) }]
set core_height [expr { $rows * $row_height }]
set core_width  [expr { $core_target / $core_height }]
set core_width  [expr { round($core_width / $site_width) * $site_width }]
set die_width   [expr { $core_width + 2.0 * $margin }]
set die_height  [expr { $die_width / $aspect }]
set core_bottom [expr { ($die_height - $core_height) / 2.0 }]
set core_bottom [expr { round($core_bottom / $row_height) * $row_height }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $core_bottom \
  [expr { $margin + $core_width }] [expr { $core_bottom + $core_height }]]
# A frozen outline stands in place of the sized one where the settings give
# it, and the starting utilization is then reported against its core.
if { [info exists ::env(FROZEN_DIE_AREA)] } {
  set ::env(DIE_AREA)  $::env(FROZEN_DIE_AREA)
  set ::env(CORE_AREA) $::env(FROZEN_CORE_AREA)
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  set core_width  [expr { $core_ux - $core_lx }]
  set core_height [expr { $core_uy - $core_ly }]
}
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2 (%d scan flops), macros %.1f um2" \
  $cell_area $scan_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.2f%%, die %s" \
  $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
  $::env(DIE_AREA)]
