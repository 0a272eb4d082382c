# ----------------------------------------------------------------------------
# macro_place.tcl : macro row in the south of the east zone
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]

# ----------------------------------------------------------------------------
# Macros in row order, west to east
# ----------------------------------------------------------------------------
set queue_desc ""
set queue_addr ""
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^u_buffer\.gen_bank\[([0-9]+)\]\..*u_ram$} $name -> bank] } {
    dict set banks $bank $inst
  } elseif { [regexp {^u_queue\.u_desc_ram\..*u_ram$} $name] } {
    set queue_desc $inst
  } elseif { [regexp {^u_queue\.u_addr_ram\..*u_ram$} $name] } {
    set queue_addr $inst
  }
}
if { $queue_desc == "" || $queue_addr == "" || [dict size $banks] != 8 } {
  utl::error FLW 901 "Macro row: expected two queue macros and eight banks."
}
set row [list $queue_desc $queue_addr]
foreach bank [lsort -integer [dict keys $banks]] {
  lappend row [dict get $banks $bank]
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------
# Pairs face each other across a pin channel and stand back to back between
# pairs, where the halos leave no row. The row spans the east 45% of the core
# and ends at its east edge, but each channel keeps at least 14 um. Narrower
# ones left the router no clean way into the banks' pins among the hold
# buffers, on the smaller core of K = 2.
set east_share  0.45
set back_gap    2.16
set min_channel $::env(MACRO_MIN_CHANNEL)
set zone_lx    [expr { $core_ux - $east_share * ($core_ux - $core_lx) }]
set macro_width 0.0
foreach inst $row {
  set macro_width [expr { $macro_width + double([[$inst getMaster] getWidth]) / $dbu }]
}
set pairs   [expr { [llength $row] / 2 }]
set channel [expr { ($core_ux - $zone_lx - $macro_width - ($pairs - 1) * $back_gap) / $pairs }]
set channel [expr { floor(max($channel, $min_channel) / $site_width) * $site_width }]
set x       [expr { $core_ux - $macro_width - ($pairs - 1) * $back_gap - $pairs * $channel }]

# Pins between tracks
# A bank whose M4 pins sat within 10 nm of an M5 track had every pin of its
# edge left with spacing faults by the router, while those 12 nm or more off
# routed clean. Each macro moves east by less than a pitch so that its pin
# centres lie midway between the tracks of the layer above the pins. The row
# starts one pitch per macro further west to leave room for that.
set tech [[ord::get_db] getTech]
foreach term [[[lindex $row 0] getMaster] getMTerms] {
  if { [$term getSigType] == "SIGNAL" } {
    set ::pin_term [$term getName]
    break
  }
}
set pin_box    [lindex [[lindex [[[[lindex $row 0] getMaster] findMTerm $::pin_term] getMPins] 0] getGeometry] 0]
set over_layer [$tech findRoutingLayer [expr { [[$pin_box getTechLayer] getRoutingLevel] + 1 }]]
lassign [[$block findTrackGrid $over_layer] getGridPatternX 0] ::track_origin track_count ::track_pitch
set ::macro_dbu $dbu
set track_pitch $::track_pitch
set x [expr { $x - [llength $row] * double($track_pitch) / $dbu }]
puts [format "Macro row: west end %.3f um, pin channel %.3f um, back gap %.3f um, %s pitch %.3f um" \
  $x $channel $back_gap [$over_layer getName] [expr { double($track_pitch) / $dbu }]]

# Distance east that puts the pins of a macro placed at x midway between tracks
proc track_shift { inst orient x } {
  set master [$inst getMaster]
  set box [lindex [[lindex [[$master findMTerm $::pin_term] getMPins] 0] getGeometry] 0]
  set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { $orient == "MY" } {
    set center [expr { [$master getWidth] - $center }]
  }
  set pin_x [expr { round($x * $::macro_dbu) + $center }]
  set phase [expr { ($pin_x - $::track_origin) % $::track_pitch }]
  return [expr { double(($::track_pitch / 2 - $phase + $::track_pitch) % $::track_pitch) / $::macro_dbu }]
}

# ----------------------------------------------------------------------------
# Placement, halos and blockages
# ----------------------------------------------------------------------------
# The west macro of a pair is mirrored so that its pins face the channel.
# The halo holds margins on the four sides, as wide as the rows keep off.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set index 0
foreach inst $row {
  set width  [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]
  set orient [expr { $index % 2 == 0 ? "MY" : "R0" }]
  set x      [expr { $x + [track_shift $inst $orient $x] }]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y

  set gap_lx [expr { $x + $width }]
  if { $index % 2 == 0 } {
    set x [expr { $gap_lx + $channel }]
  } else {
    set x [expr { $gap_lx + $back_gap }]
  }
  incr index
}

# A soft blockage fills each pin channel from one macro of the pair to the
# other. It is drawn after both are placed, because the track shift moves the
# east macro of a pair by up to a pitch.
for { set index 0 } { $index < [llength $row] } { incr index 2 } {
  set west [[lindex $row $index] getBBox]
  set east [[lindex $row [expr { $index + 1 }]] getBBox]
  set top  [expr { max([$west yMax], [$east yMax]) }]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] $top]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Decoder pins west of the row
# ----------------------------------------------------------------------------
# The row reaches west of the east zone when the channels need the room, and
# decoder pins under its west end would be wired around the queue macros. The
# stream keeps its order and west end and is spread again to end at the halo
# of the row.
set row_lx [expr { [[[lindex $row 0] getBBox] xMin] - $halo_x }]
set decoder {}
foreach bterm [$block getBTerms] {
  if { [string match s_axis_* [$bterm getName]] } {
    lappend decoder [list [[$bterm getBBox] xMin] [$bterm getName]]
  }
}
set decoder [lsort -integer -index 0 $decoder]
set first [lindex $decoder 0 0]
set step  [expr { double([lindex $decoder end 0] - $first) / ([llength $decoder] - 1) }]
set layer [[[lindex [[lindex [[$block findBTerm [lindex $decoder 0 1]] getBPins] 0] getBoxes] 0] getTechLayer] getName]
if { [lindex $decoder end 0] > $row_lx } {
  set from [expr { $first - $step / 2 }]
  set step [expr { ($row_lx - $from) / [llength $decoder] }]
  set index 0
  foreach pin $decoder {
    set position [expr { ($from + ($index + 0.5) * $step) / $dbu }]
    place_pin -pin_name [lindex $pin 1] -layer $layer -location [list $position 0] -force_to_die_boundary
    incr index
  }
  puts [format "Decoder pins: %d spread from %.2f to %.2f um" [llength $decoder] \
    [expr { $from / $dbu }] [expr { double($row_lx) / $dbu }]]
}
