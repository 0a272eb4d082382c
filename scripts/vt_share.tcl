# ----------------------------------------------------------------------------
# vt_share.tcl : share of SLVT cells in the final layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] read_layout.tcl]

# Filler, decap and tap cells hold no logic and are left out of the count.
set limit_pct 35.0
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    continue
  }
  dict incr counts $vt
  incr total
}
set slvt [dict get $counts SL]
set share [expr { $total == 0 ? 100.0 : 100.0 * $slvt / $total }]

puts [format "Cells: %d, LVT %d, SLVT %d, RVT %d" $total [dict get $counts L] $slvt [dict get $counts R]]
set passed [expr { $total > 0 && $share <= $limit_pct }]
puts [format "%-4s SLVT share %.2f%% of cells, limit %.0f%%" [expr { $passed ? "PASS" : "FAIL" }] $share $limit_pct]
if { !$passed } {
  exit 1
}
