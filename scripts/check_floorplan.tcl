# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Reads CHECK_DESIGN (.odb, or .def with CHECK_LEF) and the flow settings in
# CHECK_CONFIG. Prints one line per item and exits 1 if any fails.

source [file join [file dirname [info script]] .. flow scan_cells.tcl]
source [file join [file dirname [info script]] .. flow port_order.tcl]

if { [file extension $::env(CHECK_DESIGN)] == ".def" } {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}

set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [string map [list "\\\n" " "] [read $channel]] \n] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(\S.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict { item passed detail } {
  puts [format "%-4s %-22s %s" [expr { $passed ? "PASS" : "FAIL" }] $item $detail]
  if { !$passed } {
    incr ::failures
  }
}

proc microns { value } {
  return [expr { double($value) / $::dbu }]
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# Spares that an ECO has used, one name a line; the others stay spare
set used_spares [dict create]
if { [info exists ::env(CHECK_USED_SPARES)] } {
  set channel [open $::env(CHECK_USED_SPARES)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set used_spares $name 1
  }
  close $channel
}

proc unused_spare { inst } {
  return [expr { [string match spare_* [plain_name $inst]] && ![dict exists $::used_spares [plain_name $inst]] }]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# Cells that synthesis made carry its names: a hierarchical path, a register
# tag or a bare number. Taps, repair and tree buffers are left out.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^_[0-9]+_$|\$_|\.} [plain_name $inst]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
# Release 3.0 has its own outline and starting utilization, spares in.
set narrow [expr { [info exists ::env(CHECK_VARIANT)] && $::env(CHECK_VARIANT) in {1g25n 1g25r} }]
set spare_area 0.0
foreach inst [$block getInsts] {
  if { [string match spare_* [plain_name $inst]] } {
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $spare_area + $macro_area) / $core_area }]
set target [expr { $narrow ? 62.1 : [dict get $settings CORE_UTILIZATION] }]
verdict "starting utilization" [expr { abs($utilization - $target) <= 1.0 }] \
  [format "%.2f%% (cells %.0f um2, spares %.0f um2, macros %.0f um2, core %.0f um2), target %s%% within 1 point" \
    $utilization $cell_area $spare_area $macro_area $core_area $target]

set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr { $die_width / $die_height }]
if { $narrow } {
  verdict "outline" [expr { abs($die_height - 72.765) < 0.001 && $die_width <= 247.37 && \
    $die_width * $die_height <= 18000.0 }] [format "%.3f x %.3f um, %.0f um2, against a height of 72.765 um, \
    a width of at most 247.37 um and 18,000 um2" $die_width $die_height [expr { $die_width * $die_height }]]
} else {
  verdict "outline" [expr { abs($aspect - 4.0) < 0.01 }] [format "%.2f x %.2f um, %.3f:1" \
    $die_width $die_height $aspect]
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
set row {}
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [plain_name $inst]
  if { [regexp {^u_buffer\.gen_bank\[([0-9]+)\]\..*u_ram$} $name -> bank] } {
    dict set banks $bank $inst
  } elseif { [regexp {^u_queue\.u_desc_ram\..*u_ram$} $name] } {
    set desc $inst
  } elseif { [regexp {^u_queue\.u_addr_ram\..*u_ram$} $name] } {
    set addr $inst
  }
}
if { [info exists desc] && [info exists addr] && [dict size $banks] == 8 } {
  set row [list $desc $addr]
  foreach bank [lsort -integer [dict keys $banks]] {
    lappend row [dict get $banks $bank]
  }
}

# The side of a macro on which its signal pins lie, after its orientation.
proc pin_side { inst } {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
      incr west
    } else {
      incr east
    }
  }
  return [expr { $west > $east ? "west" : "east" }]
}

if { [llength $row] != 10 } {
  verdict "macro row" 0 "expected two queue macros and eight banks"
} else {
  set order_ok 1
  set previous ""
  foreach inst $row {
    if { $previous != "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMax] } {
      set order_ok 0
    }
    set previous $inst
  }
  verdict "macro row" $order_ok "queue macros at the west end, then banks 0 to 7 west to east"

  # Pairs: pins face each other across a channel with room for about five
  # buffers per input at 70% fill.
  set buffer_area [expr { [microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth]] * \
    [microns [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getHeight]] }]
  set orient_ok 1
  set channel_ok 1
  set details {}
  for { set index 0 } { $index < 10 } { incr index 2 } {
    set west_macro [lindex $row $index]
    set east_macro [lindex $row [expr { $index + 1 }]]
    if { [pin_side $west_macro] != "east" || [pin_side $east_macro] != "west" } {
      set orient_ok 0
      lappend details "[plain_name $west_macro] [$west_macro getOrient], [plain_name $east_macro] [$east_macro getOrient]"
    }
    set inputs 0
    foreach inst [list $west_macro $east_macro] {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![regexp {clk} [[$iterm getMTerm] getName]] } {
          set driver_is_tie 0
          foreach other [[$iterm getNet] getITerms] {
            if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
              set driver_is_tie 1
            }
          }
          if { !$driver_is_tie } {
            incr inputs
          }
        }
      }
    }
    set width  [microns [expr { [[$east_macro getBBox] xMin] - [[$west_macro getBBox] xMax] }]]
    set height [microns [[$east_macro getBBox] dy]]
    set needed [expr { 5.0 * $inputs * $buffer_area / ($height * 0.7) }]
    if { $width < $needed } {
      set channel_ok 0
    }
    lappend channels [format "%.1f/%.1f" $width $needed]
  }
  verdict "macro orientation" $orient_ok [expr { $orient_ok ? "every pair faces its pin channel" : [join $details "; "] }]
  verdict "pin channels" $channel_ok "width/needed um: [join $channels { }]"

  # Keep-outs: a halo on every macro, no row within it, a blockage in every channel
  set halo_ok 1
  foreach inst $row {
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      set halo_ok 0
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - [$halo xMin] }]
    set y0 [expr { [$box yMin] - [$halo yMin] }]
    set x1 [expr { [$box xMax] + [$halo xMax] }]
    set y1 [expr { [$box yMax] + [$halo yMax] }]
    foreach placement_row [$block getRows] {
      set rbox [$placement_row getBBox]
      if { [$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax] } {
        set halo_ok 0
      }
    }
  }
  set blocked 0
  for { set index 0 } { $index < 10 } { incr index 2 } {
    set x0 [[[lindex $row $index] getBBox] xMax]
    set x1 [[[lindex $row [expr { $index + 1 }]] getBBox] xMin]
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if { [$bbox xMin] <= $x0 && [$bbox xMax] >= $x1 } {
        incr blocked
        break
      }
    }
  }
  verdict "macro keep-outs" [expr { $halo_ok && $blocked == 5 }] \
    "halos clear of rows: [expr { $halo_ok ? "yes" : "no" }], channels with a placement blockage: $blocked of 5"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set sides {s_axis_* south col_* north s_axil_* west irq west clk_* west rst_* west scan_* west test_mode west}
foreach {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    incr count
    set box [$bterm getBBox]
    switch $side {
      south { set ok [expr { [$box yMin] == [$die yMin] }] }
      north { set ok [expr { [$box yMax] == [$die yMax] }] }
      west  { set ok [expr { [$box xMin] == [$die xMin] }] }
    }
    if { !$ok } {
      lappend wrong [$bterm getName]
    }
  }
  verdict "pins $pattern" [expr { $count > 0 && [llength $wrong] == 0 }] \
    "$count on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# Order along each edge: single bits first, then buses in bit order, and on
# the west edge scan and test at the south end, clocks and resets, then the
# register port.
set edge_orders [list \
  south [interface_ports s_axis_*] \
  north [interface_ports col_*] \
  west  [concat [interface_ports scan_*] [interface_ports test_mode] [interface_ports clk_*] \
          [interface_ports rst_*] [interface_ports s_axil_*] [interface_ports irq]]]
foreach {edge expected} $edge_orders {
  set placed {}
  foreach name $expected {
    set box [[$block findBTerm $name] getBBox]
    lappend placed [list [expr { $edge == "west" ? [$box yMin] : [$box xMin] }] $name]
  }
  set actual [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
  set first_wrong ""
  foreach want $expected have $actual {
    if { $want != $have } {
      set first_wrong "$have where $want belongs"
      break
    }
  }
  verdict "pin order $edge" [expr { $first_wrong == "" }] \
    [expr { $first_wrong == "" ? "[llength $expected] pins in interface and bit order" : $first_wrong }]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from scan_in[i] through SI and QN pins, and through any
# buffers or inverters on the way, to scan_out[i].
proc next_in_chain { net } {
  set pending [list $net]
  set found {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
set synchronizers_in_scan 0
foreach inst [$block getInsts] {
  if { [is_scan_master [[$inst getMaster] getName]] && ![unused_spare $inst] } {
    incr scan_flops
    if { [is_synchronizer [plain_name $inst]] } {
      incr synchronizers_in_scan
    }
  }
}
set chained [dict create]
set chain_faults {}
set lengths {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains [dict create]
  set length 0
  set last ""
  set ended 0
  while { $net != "NULL" && $length <= $scan_flops } {
    set next [next_in_chain $net]
    if { [llength $next] != 1 } {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    set item [lindex $next 0]
    if { [$item getTypeName] == "dbBTerm" } {
      set ended [expr { [$item getName] == "scan_out\[$chain\]" }]
      break
    }
    set last $item
    dict set chained [$item getName] 1
    dict set domains [clock_port_of_net [[$item findITerm CLK] getNet]] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
  if { !$ended } {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if { [dict size $domains] != 1 } {
    lappend chain_faults "chain $chain spans [dict keys $domains]"
  }
  if { $last != "" && [is_first_stage [plain_name $last]] } {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  puts [format "     chain %2d: %5d flops, %s" $chain $length [join [dict keys $domains] " "]]
}
set chain_count [llength $lengths]
verdict "scan chains" [expr { $chain_count > 0 && [llength $chain_faults] == 0 }] \
  [expr { [llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$chain_count chains, each in one domain, ending at its port" }]

if { $chain_count > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean [expr { double($scan_flops) / $chain_count }]
  verdict "scan chain lengths" [expr { $longest <= 1.25 * $mean }] \
    [format "%d to %d flops, mean %.0f, longest within 25%% of the mean" [tcl::mathfunc::min {*}$lengths] $longest $mean]
}
verdict "scan coverage" [expr { [dict size $chained] == $scan_flops && $scan_flops > 0 && $synchronizers_in_scan == 0 }] \
  "[dict size $chained] of $scan_flops scan flops on a chain, $synchronizers_in_scan synchronizer flops made scan"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set lowest  [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set layers_ok [expr { [regexp {^M([1-7])$} $lowest -> low] && $highest == "M7" }]
verdict "routing layers" $layers_ok "signals on $lowest to $highest, M1 to M7 allowed, M7 the top"

# ----------------------------------------------------------------------------
# Spare cells of release 3.0
# ----------------------------------------------------------------------------
# Every cluster holds the listed cells, fixed, inputs on a tie cell, outputs
# unloaded, and no row point lies more than 25 um (x plus y) from a cluster.
# A spare flop's clock pin is open on the placed design and joins a clock
# tree in the clock step. A spare that an ECO used has every input off the
# ties and a loaded output instead.
if { $narrow } {
  set wanted [dict create]
  foreach {short master count} [dict get $settings SPARE_CELLS] {
    dict set wanted $master $count
  }
  dict set wanted [dict get $settings SPARE_TIE] [dict get $settings SPARE_ROWS]
  set clusters [dict create]
  set cluster_types [dict create]
  set cluster_boxes [dict create]
  set spare_faults {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if { ![regexp {^spare_(c[0-9]+)_} $name -> cluster] } {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr clusters $cluster
    dict set cluster_types $cluster $master [expr { [dict exists $cluster_types $cluster $master] ? \
      [dict get $cluster_types $cluster $master] + 1 : 1 }]
    dict lappend cluster_boxes $cluster [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend spare_faults "$name is [$inst getPlacementStatus]"
    }
    if { ![string match *_L $master] } {
      lappend spare_faults "$name is $master, not LVT"
    }
    set used [dict exists $used_spares $name]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] != "SIGNAL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        set loaded 1
      }
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
        if { $net != "NULL" && [clock_port_of_net $net] == "" } {
          lappend spare_faults "$name/[[$iterm getMTerm] getName] is on no clock"
        }
      } elseif { [$iterm isInputSignal] } {
        set tied 0
        if { $net != "NULL" } {
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]] } {
              set tied 1
            }
          }
        }
        if { !$tied && !$used } {
          lappend spare_faults "$name/[[$iterm getMTerm] getName] is not tied low"
        } elseif { ($tied || $net == "NULL") && $used } {
          lappend spare_faults "$name/[[$iterm getMTerm] getName] is still tied, though used"
        }
      } elseif { $net != "NULL" && ![string match TIE* $master] && !$used && \
                 ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        lappend spare_faults "$name/[[$iterm getMTerm] getName] drives a load"
      }
    }
    if { $used && !$loaded } {
      lappend spare_faults "$name is used but drives nothing"
    }
  }
  dict for {name flag} $used_spares {
    if { [$block findInst $name] == "NULL" || ![regexp {^spare_c[0-9]+_} $name] } {
      lappend spare_faults "$name is listed as used but is no spare of this layout"
    }
  }
  dict for {cluster types} $cluster_types {
    if { $types != $wanted && [lsort -stride 2 $types] != [lsort -stride 2 $wanted] } {
      lappend spare_faults "cluster $cluster holds $types"
    }
  }
  verdict "spare cells" [expr { [dict size $clusters] > 0 && [llength $spare_faults] == 0 }] \
    [expr { [llength $spare_faults] ? [join [lrange $spare_faults 0 3] "; "] : \
      "[dict size $clusters] clusters of [dict size $wanted] types, fixed, LVT, [dict size $used_spares] used, the others with inputs tied low and outputs unloaded" }]

  set standard_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
      set standard_area [expr { $standard_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  set share [expr { $standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0 }]
  verdict "spare area" [expr { $share >= 1.0 && $share <= 2.0 }] \
    [format "%.1f um2, %.2f%% of %.0f um2 of standard cells, 1%% to 2%% planned" $spare_area $share $standard_area]

  # Distance from points every 2 um along every row to the nearest cluster
  set centres {}
  foreach {cluster boxes} $cluster_boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
  set farthest 0
  set farthest_at ""
  set step [expr { 2 * $dbu }]
  foreach placement_row [$block getRows] {
    set rbox [$placement_row getBBox]
    set y [expr { ([$rbox yMin] + [$rbox yMax]) / 2 }]
    for { set x [$rbox xMin] } { $x <= [$rbox xMax] } { incr x $step } {
      set nearest ""
      foreach centre $centres {
        set distance [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
        if { $nearest == "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest == "" } {
        set nearest [expr { 1000 * $dbu }]
      }
      if { $nearest > $farthest } {
        set farthest $nearest
        set farthest_at [format "(%.1f, %.1f)" [microns $x] [microns $y]]
      }
    }
  }
  verdict "spare reach" [expr { [llength $centres] > 0 && [microns $farthest] <= 25.0 }] \
    [format "farthest row point %.1f um from a cluster at %s, at most 25 um" [microns $farthest] $farthest_at]
}

puts "check_floorplan: $failures failed"
exit [expr { $failures > 0 ? 1 : 0 }]
