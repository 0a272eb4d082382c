# ----------------------------------------------------------------------------
# eco.tcl : release 1.1 column enable reset on the routed layout
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

proc eco_stop { message } {
  puts "ECO-STOP: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------
# The next state of u_regfile.ctrl_q[1] is an AO221 whose C input is the cfg
# reset, taken through an inverter from the active-low reset. Each object is
# found from the flop and checked, so that another netlist stops the script.
set flops {}
foreach inst [$block getInsts] {
  if { [string match {u_regfile.ctrl_q\[1\]*} [$inst getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] != 1 } {
  eco_stop "expected one flop u_regfile.ctrl_q\[1\], found [llength $flops]"
}
set flop [lindex $flops 0]

set d_pin     [$flop findITerm D]
set next_net  [$d_pin getNet]
set next_gate [[$next_net getFirstOutput] getInst]
if { ![string match AO221* [[$next_gate getMaster] getName]] } {
  eco_stop "the next state of [$flop getName] comes from [[$next_gate getMaster] getName], not an AO221"
}
if { [$next_net getITermCount] != 2 } {
  eco_stop "net [$next_net getName] has loads besides the flop"
}

set reset_net [[$next_gate findITerm C] getNet]
set inverter  [[$reset_net getFirstOutput] getInst]
if { ![string match INV* [[$inverter getMaster] getName]] } {
  eco_stop "the AO221's C input comes from [[$inverter getMaster] getName], not an inverter"
}
set reset_n_net [[$inverter findITerm A] getNet]

puts "ECO flop           [$flop getName]"
puts "ECO next state     [$next_gate getName] ([[$next_gate getMaster] getName]) on [$next_net getName]"
puts "ECO cfg reset      [$reset_net getName], from [$inverter getName]"
puts "ECO active-low     [$reset_n_net getName], [$reset_n_net getITermCount] pins"

# ----------------------------------------------------------------------------
# Metal-only search
# ----------------------------------------------------------------------------
# A spare is a logic cell whose outputs drive nothing.
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [string match TIE* [$master getName]] } {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0) } {
      set loaded 1
    }
  }
  if { !$loaded } {
    incr spares
  }
}
puts "ECO spare cells    $spares"

set state_net [[$flop findITerm QN] getNet]
foreach iterm [$state_net getITerms] {
  if { [$iterm getInst] != $flop } {
    puts "ECO state load     [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) [[$iterm getMTerm] getName]"
  }
}
if { $spares > 0 } {
  eco_stop "$spares spare cells exist; a metal-only change must be judged first"
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
set start_places {}
foreach inst [$block getInsts] {
  lappend start_places $inst [$inst getLocation] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Free sites beside the flop
# ----------------------------------------------------------------------------
# Only the filler cells within two rows and 3 um of the flop are removed, and
# the gaps left after placement are filled again.
set flop_box [$flop getBBox]
set window_x0 [expr { [$flop_box xMin] - 3000 }]
set window_x1 [expr { [$flop_box xMax] + 3000 }]
set window_y0 [expr { [$flop_box yMin] - 2 * [$flop_box getDY] }]
set window_y1 [expr { [$flop_box yMax] + 2 * [$flop_box getDY] }]
set removed_fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] >= $window_x0 && [$box xMax] <= $window_x1 && [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1 } {
    odb::dbInst_destroy $inst
    incr removed_fillers
  }
}
puts "ECO fillers removed $removed_fillers"

# ----------------------------------------------------------------------------
# Incremental global route, opened before the netlist changes
# ----------------------------------------------------------------------------
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# ----------------------------------------------------------------------------
# New gate
# ----------------------------------------------------------------------------
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gate       [odb::dbInst_create $block $and_master eco_col_enable_reset]
set gated_net  [odb::dbNet_create $block eco_col_enable_next]

$d_pin disconnect
$d_pin connect $gated_net
[$gate findITerm A] connect $next_net
[$gate findITerm B] connect $reset_n_net
[$gate findITerm Y] connect $gated_net
global_connect

$gate setLocation [$flop_box xMin] [$flop_box yMin]
$gate setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Placement of the new gate alone
# ----------------------------------------------------------------------------
foreach { inst location status } $start_places {
  if { [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach { inst location status } $start_places {
  if { [$inst isPlaced] } {
    $inst setPlacementStatus $status
  }
}

set moved 0
foreach { inst location status } $start_places {
  if { [$inst getLocation] != $location } {
    incr moved
  }
}
puts "ECO gate placed    [$gate getLocation], [$gate getOrient]"
puts "ECO cells moved    $moved"
if { $moved > 0 } {
  eco_stop "$moved start cells moved"
}

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [list $next_net $gated_net $reset_n_net]
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if { ![design_is_routed] } {
  eco_stop "nets are left unrouted"
}

puts "ECO nets touched   [llength $touched]: [join [lmap net $touched { $net getName }] {, }]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
