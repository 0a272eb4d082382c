# ----------------------------------------------------------------------------
# scan_order.tcl : scan chains reordered against the built clock tree
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so about half
# of their hops join flops on different leaves, and any hop whose capture
# flop is clocked later than its launch flop needs hold buffers. Each chain
# keeps its flops and ports, but now walks one leaf after another, each leaf
# by nearest neighbour, and prefers a next leaf that is clocked no later. A
# hop inside a leaf has about 12 ps of hold at FF without buffers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set placed_chains $::env(RESULTS_DIR)/scan_chains_placed.tsv
set chain_file    $::env(RESULTS_DIR)/scan_chains.tsv

# The next leaf is the nearest one, where each ps that it is clocked later
# than the last counts as 3 um more. A long hop loads the flop's output, which
# also drives functional logic.
set late_weight 3.0

proc flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops of one leaf by nearest neighbour, from the flop nearest a point
proc nearest_walk { flops x y } {
  set left $flops
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance 1e30
    for { set index 0 } { $index < [llength $left] } { incr index } {
      lassign [flop_center [lindex $left $index]] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    lassign [flop_center $inst] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chains {}
set header ""
set stream [open $placed_chains r]
while { [gets $stream line] >= 0 } {
  if { [string index $line 0] == "#" } {
    set header $line
    continue
  }
  lappend chains [split $line \t]
}
close $stream

# ----------------------------------------------------------------------------
# New order of each chain
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set arrival_of [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
  dict set arrival_of [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] \
    [get_property $pin arrival_max_rise]
}
set lines {}
set old_nets {}
set hops_across 0
set hops_late 0
foreach chain $chains {
  lassign $chain index clock scan_in_name scan_out_name length
  set members [lmap name [lrange $chain 5 end] { $block findInst $name }]
  if { [llength $members] != $length || "NULL" in $members } {
    utl::error FLW 931 "Scan chain $index does not match the database."
  }

  # Leaves and their arrival
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net flops} $leaves {
    set sum 0.0
    foreach inst $flops {
      set sum [expr { $sum + [dict get $arrival_of [string map {\\ ""} [$inst getName]]] }]
    }
    lappend keyed [list [expr { $sum / [llength $flops] }] $net]
  }

  # The last flop stays last: the stitch chose it to drive no other port.
  set tail [lindex $members end]

  set order {}
  lassign [[$block findBTerm $scan_in_name] getFirstPinLocation] found x y
  set remaining {}
  foreach entry $keyed {
    lassign $entry arrival net
    set flops [lsearch -all -inline -not -exact [dict get $leaves $net] $tail]
    if { [llength $flops] > 0 } {
      lappend remaining [list $arrival $flops]
    }
  }
  set previous_arrival ""
  while { [llength $remaining] > 0 } {
    set best 0
    set best_cost 1e30
    for { set candidate 0 } { $candidate < [llength $remaining] } { incr candidate } {
      lassign [lindex $remaining $candidate] arrival flops
      set distance 1e30
      foreach inst $flops {
        lassign [flop_center $inst] fx fy
        set distance [expr { min($distance, abs($fx - $x) + abs($fy - $y)) }]
      }
      set cost [expr { double($distance) / $dbu }]
      if { $previous_arrival != "" && $arrival > $previous_arrival } {
        set cost [expr { $cost + $late_weight * ($arrival - $previous_arrival) }]
      }
      if { $cost < $best_cost } {
        set best $candidate
        set best_cost $cost
      }
    }
    lassign [lindex $remaining $best] arrival flops
    set remaining [lreplace $remaining $best $best]
    set walk [nearest_walk $flops $x $y]
    lassign [flop_center [lindex $walk end]] x y
    set order [concat $order $walk]
    if { $previous_arrival != "" } {
      incr hops_across
      if { $arrival > $previous_arrival + 2.0 } {
        incr hops_late
      }
    }
    set previous_arrival $arrival
  }
  lappend order $tail

  # Stitch again, from the scan input's buffer
  set net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # A port buffer on the scan output stays, and takes the new last hop.
  set scan_out [$block findBTerm $scan_out_name]
  set port_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match port_buffer_* [[$iterm getInst] getName]] } {
      set port_buffer [$iterm getInst]
    }
  }
  if { $port_buffer != "" } {
    $port_buffer setDoNotTouch 0
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    $port_buffer setDoNotTouch 1
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }

  lappend lines [join [concat $index $clock $scan_in_name $scan_out_name [llength $order] \
    [lmap inst $order { $inst getName }]] \t]
  puts [format "Scan order: chain %2d %-8s %5d flops on %3d leaves" $index $clock [llength $order] \
    [dict size $leaves]]
}
puts "Scan order: $hops_across hops between leaves, $hops_late of them over 2 ps later"

# Buffers that placement put on the old scan hops, left without a load
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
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
    if { $loads > 0 || $driver == "" || [$driver isDoNotTouch] ||
         ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts "Scan order: $removed buffers of the old hops removed"

set stream [open $chain_file w]
puts $stream $header
foreach line $lines {
  puts $stream $line
}
close $stream
