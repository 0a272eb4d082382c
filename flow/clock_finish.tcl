# ----------------------------------------------------------------------------
# clock_finish.tcl : offsets, clock trunks and timing repair on the tree
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/clock_tree.tcl

set ::block [ord::get_db_block]
set block   $::block
set ::dbu   [$block getDbUnitsPerMicron]
set dbu     $::dbu

proc pin_iterm { pin_name } {
  set pin [get_pins $pin_name]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc iterm_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Driver of a tree net as {arrival x y}
proc tree_net_driver { net } {
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list 0.0 $x $y]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set name [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      return [concat [pin_arrival $name] [iterm_location $iterm]]
    }
  }
  return ""
}

# Estimates from here on follow the extraction rules, so that the offsets are
# tuned on about the wires that the routed layout gets.
source $::env(ESTIMATE_RULES_TCL)

# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------
# Each offset gets a branch of its own. A buffer at the root of its tree
# feeds a net of the offset's pins, which the tree builder then balances,
# and delay buffers go ahead of the branch until its pins land on the plan.
# Macro clock pins without an offset get a branch planned at the mean latency
# of their clock. The leaves of the register trees lie north of the macro row,
# and the wire down to the macro pins would slow a leaf's clock edges.
estimate_parasitics -placement
set offsets  [read_clock_offsets $::env(CLOCK_OFFSETS_FILE)]
set planned  [offset_pin_set $offsets]
set clock_of_port [dict create]
foreach clock [all_clocks] {
  dict set clock_of_port [get_full_name [get_property $clock sources]] [get_name $clock]
}
set released [dict create]
set unplanned [dict create]
foreach entry $::released_clock_pins {
  dict set released {*}$entry
  lassign $entry pin_name source_name
  if { ![dict exists $planned $pin_name] } {
    set port [lindex [[$block findNet $source_name] getBTerms] 0]
    dict lappend unplanned [dict get $clock_of_port [$port getName]] $pin_name
  }
}
dict for {clock pins} $unplanned {
  lappend offsets [list $clock 0.0 $pins]
}
set skip [offset_pin_set $offsets]
set branch_master   [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]

set latency_of [dict create]
foreach clock [lsort -unique [lmap entry $offsets { lindex $entry 0 }]] {
  dict set latency_of $clock [lindex [latency_spread [register_clock_pins $clock $skip]] 0]
}

proc remove_unloaded_driver { net } {
  set loads 0
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && $driver != "" && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Buffer of a new clock net, placed at a location in dbu
proc clock_buffer { master name input location } {
  set inst [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set branches {}
set index 0
foreach entry $offsets {
  lassign $entry clock offset pins
  set first [lindex $pins 0]
  if { [dict exists $released $first] } {
    set source [$block findNet [dict get $released $first]]
  } else {
    set source [clock_source_net [[pin_iterm $first] getNet]]
  }
  lassign [tree_net_driver $source] arrival x y
  set branch [clock_buffer $branch_master "clock_branch_$index" $source [list $x $y]]
  set net [[$branch findITerm Y] getNet]
  foreach pin $pins {
    set iterm [pin_iterm [branch_sink_pin $pin]]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      $iterm disconnect
      remove_unloaded_driver $old
    }
    $iterm connect $net
  }
  lappend branches [list $branch $clock $offset $pins]
  incr index
}
global_connect

# The pins of one offset share a plan, so their branch gets a tighter skew
# bound than the main trees.
set branch_args [dict merge $::env(CTS_ARGS) $::env(CLOCK_BRANCH_SKEW_ARGS)]
clock_tree_synthesis {*}$branch_args -clk_nets [lmap item $branches { [[[lindex $item 0] findITerm Y] getNet] getName }]

# Error of a branch against its plan, in ps, late positive
proc branch_error { item latency_of } {
  lassign $item branch clock offset pins
  lassign [latency_spread $pins] mean
  return [expr { $mean - [dict get $latency_of $clock] - $offset }]
}

# Delay buffer ahead of an input pin, beside its cell
proc delay_ahead { iterm name } {
  set net [$iterm getNet]
  $iterm disconnect
  set delay [clock_buffer $::delay_master $name $net [[$iterm getInst] getLocation]]
  $iterm connect [[$delay findITerm Y] getNet]
}

# Delay buffer ahead of an input pin removed, if the pin has one
proc remove_delay_ahead { iterm } {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    set delay [$other getInst]
    if { [$other isOutputSignal] && [string match *_delay_* [$delay getName]] } {
      set upstream [[$delay findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upstream
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      return 1
    }
  }
  return 0
}

# An early branch gets delay buffers ahead of it, several at once while it
# is far off, since each gives 10 to 15 ps at the slow corner. A branch that
# overshoots loses its last buffer again. Only where a branch lands late even
# from the clock port are the clock's registers delayed instead, by buffers
# between the port and the rest of the tree.
set padding 0
for { set round 0 } { $round < 16 } { incr round } {
  estimate_parasitics -placement
  foreach clock [dict keys $latency_of] {
    dict set latency_of $clock [lindex [latency_spread [register_clock_pins $clock $skip]] 0]
  }
  set late_clocks {}
  set added 0
  foreach item $branches {
    lassign $item branch clock
    set error [branch_error $item $latency_of]
    if { $error > 3.0 } {
      if { [remove_delay_ahead [$branch findITerm A]] } {
        incr added
      } else {
        lappend late_clocks $clock
      }
    } elseif { $error < -7.0 } {
      set count [expr { max(1, int((-$error - 4.0) / 14.0)) }]
      for { set step 0 } { $step < $count } { incr step } {
        delay_ahead [$branch findITerm A] "[$branch getName]_delay_$padding"
        incr padding
        incr added
      }
    }
  }
  foreach clock [lsort -unique $late_clocks] {
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set net  [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match clock_branch_* [[$iterm getInst] getName]] } {
        lappend loads $iterm
      }
    }
    lassign [$port getFirstPinLocation] found x y
    set delay [clock_buffer $::delay_master "${clock}_register_delay_$padding" $net [list [expr { $x + 2000 }] $y]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$delay findITerm Y] getNet]
    }
    incr padding
    incr added
  }
  if { $added == 0 } {
    break
  }
}
estimate_parasitics -placement
global_connect
foreach item $branches {
  lassign $item branch clock offset pins
  lassign [latency_spread $pins] mean low high
  puts [format "Clock offset: %-16s %s %2d pins, planned %+.1f ps, now %+.1f ps (%.1f to %.1f)" \
    [$branch getName] $clock [llength $pins] $offset [expr { $mean - [dict get $latency_of $clock] }] \
    [expr { $low - [dict get $latency_of $clock] }] [expr { $high - [dict get $latency_of $clock] }]]
}
puts "Clock offset: $padding delay buffers"

# ----------------------------------------------------------------------------
# clk_cfg balanced to clk_dsp
# ----------------------------------------------------------------------------
# The 1:2 paths between clk_cfg and clk_dsp are timed, so the small clk_cfg
# tree is delayed at its root by a chain of buffers until its registers are
# clocked with those of clk_dsp. Otherwise every such path needs hold repair.
set chain_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set cfg_port [$block findBTerm clk_cfg]
lassign [$cfg_port getFirstPinLocation] found port_x port_y
estimate_parasitics -placement
set dsp_latency [lindex [latency_spread [register_clock_pins clk_dsp [dict create]]] 0]
for { set stage 0 } { $stage < 24 } { incr stage } {
  set cfg_latency [lindex [latency_spread [register_clock_pins clk_cfg [dict create]]] 0]
  if { $cfg_latency >= $dsp_latency - 6.0 } {
    break
  }
  set net  [$cfg_port getNet]
  set inst [odb::dbInst_create $block $chain_master "clk_cfg_delay_$stage"]
  set out  [odb::dbNet_create $block "clk_cfg_delay_${stage}_clk"]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr { $port_x + 2000 }] $port_y
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "Clock balance: clk_cfg %.1f ps against clk_dsp %.1f ps, %d delay buffers" \
  $cfg_latency $dsp_latency $stage]
global_connect

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# Clock nets whose pins lie over 60 um apart carry the clock along the long
# axis. They get double width and spacing and the two top signal layers, M6
# east to west and M7 north to south.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  foreach tree_net [clock_tree_nets [$port getNet]] {
    set net [lindex $tree_net 0]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$port getFirstPinLocation] found x y
    if { [llength [$net getBTerms]] > 0 } {
      lappend xs $x
      lappend ys $y
    }
    set span [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
    if { $span > 60.0 } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend trunk_nets [get_nets [$net getName]]
    }
  }
}
set ::trunk_nets $trunk_nets
source $::env(TRUNK_ROUTING_TCL)
puts "Clock tree: [llength $trunk_nets] trunk nets on M6 and M7"

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/scan_order.tcl

# ----------------------------------------------------------------------------
# Constraints on the built tree, timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
