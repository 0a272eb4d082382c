# ----------------------------------------------------------------------------
# scan_stitch.tcl : chains stitched by location, scan enable tree
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A net of an instance pin, made if the pin has none.
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a driver left with no load, and what only fed it.
proc remove_dangling { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "" } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Orders points along bands of the given height, west to east and back.
proc snake_order { items band } {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 1] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key [lindex $item 0]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domain_of_net [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![is_scan_master [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if { ![dict exists $domain_of_net $name] } {
    dict set domain_of_net $name [clock_port_of_net $clock_net]
  }
  set domain [dict get $domain_of_net $name]
  if { $domain == "" } {
    utl::error FLW 911 "Scan flop [$inst getName] has no clock port."
  }
  dict lappend flops $domain [list $inst [inst_center $inst]]
}

# ----------------------------------------------------------------------------
# Chains shared out by flop count
# ----------------------------------------------------------------------------
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares {}
set given 0
dict for {domain members} $flops {
  set exact [expr { double($chain_count) * [llength $members] / $total }]
  set count [expr { max(1, int(floor($exact))) }]
  dict set chains_of $domain $count
  lappend shares [list $domain [expr { $exact - $count }]]
  incr given $count
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if { $given >= $chain_count } {
    break
  }
  dict incr chains_of [lindex $entry 0]
  incr given
}

# ----------------------------------------------------------------------------
# Stitch by location
# ----------------------------------------------------------------------------
# Each domain is cut into strips of equal flop count from west to east, and
# each strip is walked in bands of 10 um.
set dbu   [$block getDbUnitsPerMicron]
set band  [expr { 10 * $dbu }]
set chain 0
set chain_map [open $::env(RESULTS_DIR)/scan_chains_placed.tsv w]
puts $chain_map "# chain\tclock\tscan_in\tscan_out\tlength\tflops from scan_in to scan_out"
foreach domain [lsort [dict keys $flops]] {
  set members [lsort -integer -index 1 [lmap item [dict get $flops $domain] {
    list [lindex $item 0] [lindex $item 1 0] [lindex $item 1 1]
  }]]
  set count [dict get $chains_of $domain]
  set size  [expr { int(ceil(double([llength $members]) / $count)) }]
  for { set part 0 } { $part < $count } { incr part } {
    set strip [lrange $members [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
    set order [snake_order [lmap item $strip { list [lindex $item 0] [lrange $item 1 2] }] $band]

    # The last flop drives the scan output, so it may drive no other port.
    for { set tail [expr { [llength $order] - 1 }] } { $tail > 0 } { incr tail -1 } {
      set net [[[lindex $order $tail] findITerm QN] getNet]
      if { $net == "NULL" || [llength [$net getBTerms]] == 0 } {
        break
      }
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $old

    puts [format "Scan chain %2d: %-8s %5d flops" $chain $domain [llength $order]]
    puts $chain_map [join [concat $chain $domain [$scan_in getName] [$scan_out getName] [llength $order] \
      [lmap inst $order { $inst getName }]] \t]
    incr chain
  }
}
close $chain_map

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Loads are grouped by place, 24 to a buffer, level by level up to the port.
# Buffers and inverter pairs that placement put on the net give way to a
# tree built by place.
set buffer  [$db findMaster BUFx4f_ASAP7_75t_L]
set root    [[$block findBTerm scan_en] getNet]
set pending [list [list $root 0]]
set leaves  {}
set old_buffers {}
while { [llength $pending] > 0 } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      lappend old_buffers $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [regexp {INV} $master] }]]
    } elseif { $inverted } {
      utl::error FLW 912 "[$inst getName] ($master) reads scan_en inverted."
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads [list $iterm [inst_center [$iterm getInst]]]
  }
}
set level 0
set made 0
while { [llength $loads] > 24 } {
  set ordered [snake_order $loads $band]
  set loads {}
  for { set first 0 } { $first < [llength $ordered] } { incr first 24 } {
    set group [lrange $ordered $first [expr { $first + 23 }]]
    set name  "scan_en_l${level}_$made"
    set inst  [odb::dbInst_create $block $buffer $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend loads [list [$inst findITerm A] [list $x $y]]
    incr made
  }
  incr level
}
puts "Scan enable: $made buffers in $level levels"

# New buffers join the supply nets
global_connect
