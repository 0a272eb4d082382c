# ----------------------------------------------------------------------------
# congestion_edges.tcl : overflowed gcell edges by zone, layer and net
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] read_layout.tcl]

proc fail { message } {
  puts "Congestion edges: $message"
  exit 1
}

foreach name {EDGE_REPORT EDGE_GUIDES EDGE_CONFIG EDGE_OUT} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set."
  }
}
foreach name {EDGE_REPORT EDGE_GUIDES EDGE_CONFIG} {
  if { ![file readable $::env($name)] } {
    fail "cannot read $::env($name)."
  }
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------------
set settings [dict create]
set stream [open $::env(EDGE_CONFIG)]
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT} {
  if { ![dict exists $settings $name] } {
    fail "$::env(EDGE_CONFIG) does not set $name."
  }
}
set adjustment [dict get $settings ROUTING_ADJUSTMENT]

set horizontal {}
set vertical {}
set bottom [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set top    [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
for { set level $bottom } { $level <= $top } { incr level } {
  set layer [$tech findRoutingLayer $level]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lappend horizontal [$layer getName]
  } else {
    lappend vertical [$layer getName]
  }
}

# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------
# Each entry holds four lines, and any other form stops the script, since an
# entry that is not understood would drop out of the count. Capacity and
# usage are summed over the layers of one direction, while the overflow is
# counted layer by layer, so an entry can be over with usage below capacity.
set edges {}
set stream [open $::env(EDGE_REPORT)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if { [lindex $lines 0] == "" } {
  set lines {}
}
if { [llength $lines] % 4 != 0 } {
  fail "$::env(EDGE_REPORT) has [llength $lines] lines, not whole entries of four."
}
set number 0
foreach {type sources comment box} $lines {
  incr number
  if { ![regexp {^violation type: (Horizontal|Vertical) congestion$} $type -> direction]
       || ![regexp {^\s+srcs:((?: net:\S+)*)$} $sources -> nets]
       || ![regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $comment -> capacity usage over]
       || ![regexp {^\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer \S+$} $box \
              -> lx ly ux uy] } {
    fail "entry $number of $::env(EDGE_REPORT) is not understood."
  }
  if { $over < 1 } {
    fail "entry $number of $::env(EDGE_REPORT) names an edge that is not over."
  }
  set names {}
  foreach item $nets {
    lappend names [string range $item 4 end]
  }
  lappend edges [dict create direction $direction capacity $capacity usage $usage over $over nets $names \
    box [list [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
              [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]]]
}

# A horizontal entry names the gcell whose east edge is over, a vertical one
# the gcell whose north edge is over. The guides below must agree.
set row_edges [dict create]
set column_edges [dict create]
set index 0
foreach edge $edges {
  lassign [dict get $edge box] lx ly ux uy
  if { [dict get $edge direction] == "Horizontal" } {
    dict lappend row_edges $ly $index
  } else {
    dict lappend column_edges $lx $index
  }
  incr index
}

# ----------------------------------------------------------------------------
# Guides across each edge
# ----------------------------------------------------------------------------
set crossing [dict create]
set stream [open $::env(EDGE_GUIDES)]
set net ""
while { [gets $stream line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 } {
    set word [lindex $fields 0]
    if { $word != "(" && $word != ")" } {
      set net $word
    }
    continue
  }
  if { [llength $fields] != 5 } {
    fail "guide line not understood: $line"
  }
  lassign $fields gx0 gy0 gx1 gy1 layer
  if { [lsearch -exact $horizontal $layer] >= 0 } {
    dict for {row members} $row_edges {
      if { $gy0 > $row || $gy1 <= $row } {
        continue
      }
      foreach member $members {
        set x [lindex [dict get [lindex $edges $member] box] 2]
        if { $gx0 < $x && $gx1 > $x } {
          dict set crossing $member $layer $net 1
        }
      }
    }
  } elseif { [lsearch -exact $vertical $layer] >= 0 } {
    dict for {column members} $column_edges {
      if { $gx0 > $column || $gx1 <= $column } {
        continue
      }
      foreach member $members {
        set y [lindex [dict get [lindex $edges $member] box] 3]
        if { $gy0 < $y && $gy1 > $y } {
          dict set crossing $member $layer $net 1
        }
      }
    }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Free tracks across each edge
# ----------------------------------------------------------------------------
# A track counts as blocked where a macro obstruction or pin, a supply wire or
# a routing blockage on its layer covers the edge within half a pitch. The
# router also takes vias and cell pins into account, so the figure is an
# estimate of its capacity, not a copy.
proc layer_shapes { layer_name } {
  set block [ord::get_db_block]
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
      if { [[$obstruction getTechLayer] getName] == $layer_name } {
        set rect [$obstruction getBox]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if { [$pin_box getTechLayer] != "NULL" && [[$pin_box getTechLayer] getName] == $layer_name } {
            set rect [odb::Rect]
            $rect init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
            $transform apply $rect
            lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] == $layer_name } {
          lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if { [$bbox getTechLayer] != "NULL" && [[$bbox getTechLayer] getName] == $layer_name } {
      lappend shapes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  return $shapes
}

set shapes [dict create]
foreach layer [concat $horizontal $vertical] {
  dict set shapes $layer [layer_shapes $layer]
}

# Tracks of a layer across an edge at position, between from and to
proc free_tracks { layer_name direction position from to } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set across {}
  foreach shape [dict get $::shapes $layer_name] {
    lassign $shape sx0 sy0 sx1 sy1
    if { $direction == "Horizontal" && $sx0 <= $position && $sx1 >= $position } {
      lappend across [list $sy0 $sy1]
    } elseif { $direction == "Vertical" && $sy0 <= $position && $sy1 >= $position } {
      lappend across [list $sx0 $sx1]
    }
  }
  set tracks [expr { $direction == "Horizontal" ? [$grid getGridY] : [$grid getGridX] }]
  set free 0
  foreach track $tracks {
    if { $track < $from || $track >= $to } {
      continue
    }
    set blocked 0
    foreach span $across {
      if { [lindex $span 0] < $track + $pitch / 2 && [lindex $span 1] > $track - $pitch / 2 } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      incr free
    }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
# Logic cells carry flat names, so a net is given the module of the named
# registers and macros that it reaches through at most three logic cells.
proc named_module { inst } {
  if { [regexp {^(u_[a-z_]+)\.} [string map {\\ ""} [$inst getName]] -> module] } {
    return $module
  }
  return ""
}

proc net_module { net } {
  set modules [dict create]
  set seen [dict create]
  set front [list $net]
  for { set depth 0 } { $depth < 4 && [dict size $modules] == 0 && [llength $front] > 0 } { incr depth } {
    set next {}
    foreach current $front {
      if { [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set module [named_module $inst]
        if { $module != "" } {
          dict incr modules $module
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if { $other_net != "NULL" && [$other_net getSigType] == "SIGNAL" } {
              lappend next $other_net
            }
          }
        }
      }
    }
    set front $next
  }
  set best ""
  set most 0
  dict for {module count} $modules {
    if { $count > $most } {
      set best $module
      set most $count
    }
  }
  return $best
}

# Clock, scan and port nets first, then nets on a macro pin, then the hold
# buffers' own nets, then the interleave and column output, then the rest.
proc net_class { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    fail "net $name of the report is not in the database."
  }
  if { [$net getSigType] == "CLOCK" || [regexp {^(clknet_|clk_|clock_)} $name] } {
    return [list clock ""]
  }
  set macro 0
  set hold 0
  set port [expr { [llength [$net getBTerms]] > 0 }]
  set loads 0
  set scan_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set macro 1
    }
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set hold 1
    }
    if { [string match port_buffer_* [$inst getName]] } {
      set port 1
    }
    if { [$iterm isInputSignal] } {
      incr loads
      if { [lsearch -exact {SI SE} [[$iterm getMTerm] getName]] >= 0 } {
        incr scan_loads
      }
    }
  }
  if { [string match scan_* $name] || ($loads > 0 && $scan_loads == $loads) } {
    return [list scan ""]
  }
  if { $port } {
    return [list port ""]
  }
  set module [net_module $net]
  if { $macro } {
    return [list macro $module]
  }
  if { $hold } {
    return [list hold $module]
  }
  if { $module == "u_rebuilder" || $module == "u_column_output" } {
    return [list interleave $module]
  }
  return [list other $module]
}

# ----------------------------------------------------------------------------
# Zones and macros
# ----------------------------------------------------------------------------
# The east zone is the plan's east 45% of the core length, or starts at the
# west end of the macro row where that lies further west.
set east_x [expr { [$core xMax] - round(0.45 * ([$core xMax] - [$core xMin])) }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set bbox [$inst getBBox]
  set pin_x [$bbox xMin]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" } {
      set pin [$iterm getBBox]
      if { [$pin xMin] - [$bbox xMin] > [$bbox xMax] - [$pin xMax] } {
        set pin_x [$bbox xMax]
      }
      break
    }
  }
  set short [string map {u_buffer.gen_bank bank .u_bank.u_ram "" u_queue.u_ "" _ram.u_ram "" \\ "" \[ "" \] ""} \
    [$inst getName]]
  lappend macros [list $short [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $pin_x]
  set east_x [expr { min($east_x, [$bbox xMin]) }]
}

# Place of an edge against the macros, within a gcell of a pin edge, 15 um
# above a macro or 2 um beside it
proc place_name { x y } {
  set gcell [expr { [lindex [dict get [lindex $::edges 0] box] 2] - [lindex [dict get [lindex $::edges 0] box] 0] }]
  set above [expr { 15 * $::dbu }]
  set beside [expr { 2 * $::dbu }]
  foreach macro $::macros {
    lassign $macro name mx0 my0 mx1 my1 pin_x
    if { $y >= $my0 && $y <= $my1 && abs($x - $pin_x) <= $gcell } {
      return "pin edge $name"
    }
  }
  foreach macro $::macros {
    lassign $macro name mx0 my0 mx1 my1 pin_x
    if { $x > $mx0 && $x < $mx1 && $y >= $my0 && $y <= $my1 } {
      return "over $name"
    }
    if { $x > $mx0 && $x < $mx1 && $y > $my1 && $y <= $my1 + $above } {
      return "above $name"
    }
    if { $x >= $mx0 - $beside && $x <= $mx1 + $beside && $y < $my0 } {
      return "south of $name"
    }
  }
  return "logic"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set classes {macro hold interleave clock scan port other}
set out [open $::env(EDGE_OUT) w]
puts $out [format "# %s on %s, east zone from x = %.2f um, adjustment %s" [file tail $::env(EDGE_REPORT)] \
  [file tail $::env(LAYOUT_DESIGN)] [expr { double($east_x) / $dbu }] $adjustment]
puts $out "# layer: where the guides reach the adjusted tracks; tracks: free, adjusted and used by the guides"
puts $out [format "%-5s %8s %8s %-3s %-8s %4s %4s %4s  %-34s %-16s %s" zone x y dir layer cap use over \
  tracks place nets]
set totals [dict create]
set net_lines {}
set mismatched 0
set index 0
foreach edge $edges {
  lassign [dict get $edge box] lx ly ux uy
  set direction [dict get $edge direction]
  if { $direction == "Horizontal" } {
    set x $ux
    set y [expr { ($ly + $uy) / 2 }]
    set layers $horizontal
    set span [list $ux $ly $uy]
  } else {
    set x [expr { ($lx + $ux) / 2 }]
    set y $uy
    set layers $vertical
    set span [list $uy $lx $ux]
  }
  set zone [expr { $x >= $east_x ? "east" : "west" }]
  dict incr totals "$zone edges"
  dict incr totals "$zone tracks" [dict get $edge over]

  # Layers
  set guided [dict create]
  set track_text {}
  set full {}
  foreach layer $layers {
    set used 0
    if { [dict exists $crossing $index $layer] } {
      set used [dict size [dict get $crossing $index $layer]]
      foreach net [dict keys [dict get $crossing $index $layer]] {
        dict set guided $net 1
      }
    }
    set free [free_tracks $layer $direction {*}$span]
    set adjusted [expr { int(floor($free * (1.0 - $adjustment))) }]
    lappend track_text "$layer $free/$adjusted/$used"
    if { $used > 0 && $used >= $adjusted } {
      lappend full $layer
    }
  }

  # Nets
  set counts [dict create]
  foreach net [dict get $edge nets] {
    if { ![dict exists $guided $net] } {
      incr mismatched
    }
    lassign [net_class $net] class module
    dict incr counts $class
    dict incr totals "$zone $class"
    lappend net_lines [format "%-5s %8.2f %8.2f  %-10s %-16s %s" $zone [expr { double($x) / $dbu }] \
      [expr { double($y) / $dbu }] $class $module $net]
  }
  set count_text {}
  foreach class $classes {
    if { [dict exists $counts $class] } {
      lappend count_text "$class [dict get $counts $class]"
    }
  }
  puts $out [format "%-5s %8.2f %8.2f %-3s %-8s %4d %4d %4d  %-34s %-16s %s" $zone \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [string range $direction 0 0] \
    [expr { [llength $full] == 0 ? "-" : [join $full ,] }] [dict get $edge capacity] [dict get $edge usage] \
    [dict get $edge over] [join $track_text ", "] [place_name $x $y] [join $count_text ", "]]
  incr index
}
puts $out ""
puts $out "# nets crossing each edge"
foreach line $net_lines {
  puts $out $line
}
close $out

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "Congestion edges: [llength $edges] entries in [file tail $::env(EDGE_REPORT)], table in $::env(EDGE_OUT)"
foreach zone {east west} {
  set count_text {}
  foreach class $classes {
    if { [dict exists $totals "$zone $class"] } {
      lappend count_text "$class [dict get $totals "$zone $class"]"
    }
  }
  puts [format "Congestion edges: %s zone %d edges, %d tracks over; nets: %s" $zone \
    [expr { [dict exists $totals "$zone edges"] ? [dict get $totals "$zone edges"] : 0 }] \
    [expr { [dict exists $totals "$zone tracks"] ? [dict get $totals "$zone tracks"] : 0 }] \
    [expr { [llength $count_text] == 0 ? "none" : [join $count_text ", "] }]]
}
if { $mismatched > 0 } {
  fail "$mismatched nets of the report have no guide across their edge, so the guides are not of this route."
}
