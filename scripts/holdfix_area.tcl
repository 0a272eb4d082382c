# ----------------------------------------------------------------------------
# holdfix_area.tcl : area of the hold repair's buffers in the layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] read_layout.tcl]

# The repair names each buffer that it inserts for hold hold<N>. The port
# buffers are delay cells, chosen for the hold of the inputs, so every delay
# cell counts as hold-fix too. Filler, decap and tap cells and the macros are
# not standard-cell area.
set limit_pct 8.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
    dict incr masters [$master getName]
  }
}
set share [expr { $cell_area == 0.0 ? 100.0 : 100.0 * $hold_area / $cell_area }]

puts [format "Standard cells: %.1f um2" $cell_area]
puts [format "Hold-fix cells: %d, %.1f um2" $hold_count $hold_area]
dict for {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}
set passed [expr { $cell_area > 0.0 && $share < $limit_pct }]
puts [format "%-4s hold-fix area %.2f%% of standard-cell area, limit %.0f%%" \
  [expr { $passed ? "PASS" : "FAIL" }] $share $limit_pct]
if { !$passed } {
  exit 1
}
