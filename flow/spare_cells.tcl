# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cell clusters placed before global placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# SPARE_CELLS lists short name, master and count. The cells are dealt out
# over the cluster's rows, each row led by its tie cell.
set rows_per_cluster $::env(SPARE_ROWS)
set tie_master [$db findMaster $::env(SPARE_TIE)]
set contents {}
foreach {short master_name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 910 "Spare cells: no master $master_name."
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend contents [list $short$index $master]
  }
}
set row_cells {}
for { set index 0 } { $index < $rows_per_cluster } { incr index } {
  lappend row_cells {}
}
foreach entry [lsort -index 1 -command { apply {{a b} {
  expr { [$b getWidth] - [$a getWidth] } } }} $contents] {
  set shortest 0
  for { set row 1 } { $row < $rows_per_cluster } { incr row } {
    set width_row 0
    set width_best 0
    foreach cell [lindex $row_cells $row] { incr width_row [[lindex $cell 1] getWidth] }
    foreach cell [lindex $row_cells $shortest] { incr width_best [[lindex $cell 1] getWidth] }
    if { $width_row < $width_best } {
      set shortest $row
    }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $entry]]
}

# ----------------------------------------------------------------------------
# Keep-outs: macros with their halos, and every fixed cell by row
# ----------------------------------------------------------------------------
set keepouts {}
set channels {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
# A cluster that would touch a macro or its halo at its grid point moves to
# the middle of the nearest pin channel, when one lies within reach, since
# the channels' rows need spares too, and is dropped otherwise. Near a halo
# it may also move a few rows up or down.
set pitch_x [expr { round($::env(SPARE_PITCH_X) * $dbu) }]
set pitch_y [expr { round($::env(SPARE_PITCH_Y) * $dbu) }]
set reach   [expr { round($::env(SPARE_REACH) * $dbu) }]
set cluster_width 0
foreach row $row_cells {
  set width [$tie_master getWidth]
  foreach cell $row { incr width [[lindex $cell 1] getWidth] }
  set cluster_width [expr { max($cluster_width, $width) }]
}
set cluster_height [expr { $rows_per_cluster * $row_height }]

# The flow sources this script inside a procedure, so the procedure below
# reads its geometry from the global namespace.
foreach name {core site_width row_height cluster_width cluster_height keepouts} {
  set ::spare_$name [set $name]
}

proc cluster_rows { x y } {
  foreach name {core site_width row_height cluster_width cluster_height keepouts} {
    set $name [set ::spare_$name]
  }
  set x [expr { $x - $cluster_width / 2 }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set base [expr { [$core yMin] + (($y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height }]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set py [expr { $base + $step * $row_height }]
    set box [list $x $py [expr { $x + $cluster_width }] [expr { $py + $cluster_height }]]
    if { $py >= [$core yMin] && $py + $cluster_height <= [$core yMax] && \
         $x >= [$core xMin] && $x + $cluster_width <= [$core xMax] && ![overlaps $box $keepouts] } {
      return [list $x $py]
    }
  }
  return ""
}

# The grid is centred on the core, so that its margins stay within half a pitch.
set columns [expr { max(1, round(double([$core dx]) / $pitch_x)) }]
set lines   [expr { max(1, round(double([$core dy]) / $pitch_y)) }]
set first_x [expr { [$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2 }]
set first_y [expr { [$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2 }]
set places {}
for { set line 0 } { $line < $lines } { incr line } {
  set y [expr { $first_y + $line * $pitch_y }]
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $first_x + $column * $pitch_x }]
    set place [cluster_rows $x $y]
    if { $place == "" } {
      set best ""
      foreach channel $channels {
        lassign $channel c0 b0 c1 b1
        set middle [expr { ($c0 + $c1) / 2 }]
        if { abs($middle - $x) <= $reach && ($best == "" || abs($middle - $x) < abs($best - $x)) } {
          set best $middle
        }
      }
      if { $best != "" } {
        set place [cluster_rows $best $y]
      }
    }
    if { $place != "" } {
      lappend places $place
    }
  }
}

# ----------------------------------------------------------------------------
# Cells, ties and nets
# ----------------------------------------------------------------------------
proc free_x { occupied y x width } {
  set moved 1
  while { $moved } {
    set moved 0
    foreach span [expr { [dict exists $occupied $y] ? [dict get $occupied $y] : {} }] {
      lassign $span a b
      if { $x < $b && $a < $x + $width } {
        set x $b
        set moved 1
      }
    }
  }
  return $x
}

proc row_orient { block y } {
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return [$row getOrient]
    }
  }
  return ""
}

set cluster 0
set cell_count 0
set spare_area 0.0
foreach place $places {
  lassign $place cluster_x cluster_y
  set tag [format "spare_c%02d" $cluster]
  for { set row 0 } { $row < $rows_per_cluster } { incr row } {
    set y [expr { $cluster_y + $row * $row_height }]
    set orient [row_orient $block $y]
    set x $cluster_x
    set tie_net [odb::dbNet_create $block "${tag}_low$row"]
    foreach entry [concat [list [list tie$row $tie_master]] [lindex $row_cells $row]] {
      lassign $entry short master
      set inst [odb::dbInst_create $block $master "${tag}_$short"]
      set x [free_x $occupied $y $x [$master getWidth]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr { $x + [$master getWidth] }]]
      set x [expr { $x + [$master getWidth] }]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] != "SIGNAL" } {
          continue
        }
        if { $master == $tie_master && [$iterm isOutputSignal] } {
          $iterm connect $tie_net
        } elseif { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" } {
          $iterm connect $tie_net
        }
      }
      set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
      incr cell_count
    }
    $tie_net setDoNotTouch 1
  }
  incr cluster
}
global_connect


# Repair must leave the spares alone. The flops stay free of the flag,
# because the tree builder stops on a flop that carries it. Their clock pins
# stay open until the clock step puts each on the tree of the registers
# around it.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
puts [format "Spare cells: %d clusters, %d cells, %.1f um2, cluster %.2f x %.2f um" \
  $cluster $cell_count $spare_area [expr { double($cluster_width) / $dbu }] [expr { double($cluster_height) / $dbu }]]
