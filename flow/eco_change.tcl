# ----------------------------------------------------------------------------
# eco_change.tcl : release 1.1 netlist change, on a routed or synthesized design
# ----------------------------------------------------------------------------
# Needs $block. Leaves the nets whose pins change in $touched.

source [file join [file dirname [info script]] eco_lookup.tcl]

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------
# The next state of u_regfile.ctrl_q[1] is an AO221: the write data through
# an inverter on A2, the register's own value through an inverter on B1, and
# the cfg reset on C, which forces a 1. Each object is found from the flop and
# checked, so that another netlist stops the script.
set flops {}
foreach inst [$block getInsts] {
  if { [string match {u_regfile.ctrl_q\[1\]*} [string map {\\ ""} [$inst getName]]] } {
    lappend flops $inst
  }
}
if { [llength $flops] != 1 } {
  eco_stop "expected one flop u_regfile.ctrl_q\[1\], found [llength $flops]"
}
set flop [lindex $flops 0]

set next_net   [[$flop findITerm D] getNet]
set next_gate  [driver_of $next_net]
expect_master $next_gate AO221* "the next-state gate"

set state_n_net    [[$flop findITerm QN] getNet]
set state_net      [[$next_gate findITerm B1] getNet]
set state_inverter [driver_of $state_net]
expect_master $state_inverter INV* "the driver of B1"
if { [[$state_inverter findITerm A] getNet] != $state_n_net } {
  eco_stop "B1 is not the inverse of the flop's QN"
}

set data_net      [[$next_gate findITerm A2] getNet]
set data_inverter [driver_of $data_net]
expect_master $data_inverter INV* "the driver of A2"
set data_n_net    [[$data_inverter findITerm A] getNet]

set reset_net [[$next_gate findITerm C] getNet]

puts "ECO flop           [$flop getName]"
puts "ECO next state     [$next_gate getName] ([[$next_gate getMaster] getName]) on [$next_net getName]"
puts "ECO state          QN [$state_n_net getName], inverted [$state_net getName] by [$state_inverter getName]"
puts "ECO write data     [$data_net getName] by [$data_inverter getName], inverse [$data_n_net getName]"
puts "ECO cfg reset      [$reset_net getName]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is a logic cell whose outputs drive nothing. There are none, so the
# change must be wired from the cells above.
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

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The flop stores the inverse of COL_ENABLE from now on. With A2 on the
# inverted write data, the AO221 computes
#   s' = reset | write & ~data | ~write & s
# so reset stores 1, which reads as COL_ENABLE = 0. The loads that read the
# register's value swap between QN and the inverter's output, apart from the
# inverter itself, the AO221's B1 and the scan chain's next SI.
set to_state {}
foreach iterm [$state_n_net getITerms] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if { $inst == $flop || $inst == $state_inverter || $pin == "SI" } {
    continue
  }
  lappend to_state $iterm
}
set to_state_n {}
foreach iterm [$state_net getITerms] {
  set inst [$iterm getInst]
  if { $inst == $state_inverter || $iterm == [$next_gate findITerm B1] } {
    continue
  }
  lappend to_state_n $iterm
}

set touched [list $state_n_net $state_net $data_net $data_n_net]

foreach iterm $to_state {
  puts "ECO rewired        [[$iterm getInst] getName] [[$iterm getMTerm] getName]: [$state_n_net getName] -> [$state_net getName]"
  $iterm disconnect
  $iterm connect $state_net
}
foreach iterm $to_state_n {
  puts "ECO rewired        [[$iterm getInst] getName] [[$iterm getMTerm] getName]: [$state_net getName] -> [$state_n_net getName]"
  $iterm disconnect
  $iterm connect $state_n_net
}
set a2 [$next_gate findITerm A2]
puts "ECO rewired        [$next_gate getName] A2: [$data_net getName] -> [$data_n_net getName]"
$a2 disconnect
$a2 connect $data_n_net
