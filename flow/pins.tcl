# ----------------------------------------------------------------------------
# pins.tcl : ports placed by interface and edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_ux - $core_lx }]

source $::env(DESIGN_DIR)/port_order.tcl

# Spreads ports evenly along one edge between two coordinates.
proc spread_pins { ports edge layer from to } {
  set block [ord::get_db_block]
  set die_uy [expr { double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron] }]
  set count [llength $ports]
  set step  [expr { ($to - $from) / $count }]
  set index 0
  foreach port $ports {
    set position [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_uy] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# South edge: decoder stream over the compactor
# ----------------------------------------------------------------------------
spread_pins [interface_ports s_axis_*] south M5 \
  [expr { $core_lx + 0.10 * $core_width }] [expr { $core_lx + 0.55 * $core_width }]

# ----------------------------------------------------------------------------
# North edge: column port over the east zone
# ----------------------------------------------------------------------------
spread_pins [interface_ports col_*] north M5 \
  [expr { $core_lx + 0.55 * $core_width }] $core_ux

# ----------------------------------------------------------------------------
# West edge: register interface, clocks and resets, scan
# ----------------------------------------------------------------------------
set west_height [expr { $core_uy - $core_ly }]
set control [concat [interface_ports s_axil_*] [interface_ports irq]]
set clocks  [concat [interface_ports clk_*] [interface_ports rst_*]]
set test    [concat [interface_ports scan_*] [interface_ports test_mode]]
spread_pins $test    west M4 $core_ly [expr { $core_ly + 0.30 * $west_height }]
spread_pins $clocks  west M4 [expr { $core_ly + 0.40 * $west_height }] [expr { $core_ly + 0.55 * $west_height }]
spread_pins $control west M4 [expr { $core_ly + 0.60 * $west_height }] $core_uy

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    puts "Unplaced port [$bterm getName]"
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 902 "$unplaced ports have no place on an edge."
}
