# ----------------------------------------------------------------------------
# clock_prepare.tcl : port buffers, clock wires, macro clock pins released
# ----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/clock_tree.tcl

# Clock wires go on M5 and above. The platform's clock estimate of 51 ohm/um
# would build a tree for wires nearly three times as resistive as M5.
set_wire_rc -clock -layer M5

# Planned offsets
# Placement timed them as latencies on the offset pins. They are taken off
# before the tree is built, since a latency on a pin would stand in for the
# propagated arrival there. The clock finish step builds them instead.
foreach entry [read_clock_offsets $::env(CLOCK_OFFSETS_FILE)] {
  unset_clock_latency -clock [get_clocks [lindex $entry 0]] [get_pins [lindex $entry 2]]
}
set written $::env(RESULTS_DIR)/4_offsets_removed.sdc
write_sdc -no_timestamp $written
set stream [open $written r]
set text [read $stream]
close $stream
file delete $written
if { [string first set_clock_latency $text] >= 0 } {
  utl::error FLW 925 "A planned offset is still set as a latency ahead of the clock tree."
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Left on their nets, the ten macros would get a tree of their own, clocked
# far from their registers. Their clock pins are taken off here and hung on the
# register trees once these are built, each at its planned offset or, with
# none planned, at the mean latency of its clock. A macro pin behind a clock
# gate of its own stays on the gate, and the gate's clock pin is taken off in
# its place. The x1 gate of the RTL takes about 150 ps at SS to drive the
# macro's 25 fF clock pin, so it is sized up first.
set ::released_clock_pins {}
set ::clock_gate_of [dict create]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] != 1 || [llength [get_property $pin clocks]] == 0 } {
      continue
    }
    set pin_name [get_full_name $pin]
    set gate [clock_gate_driver $net]
    if { $gate != "" } {
      $gate swapMaster $gate_master
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      dict set ::clock_gate_of $pin_name "[$gate getName]/CLK"
    }
    set source [clock_source_net $net]
    lappend ::released_clock_pins [list $pin_name [$source getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::released_clock_pins] macro clock pins released, [dict size $::clock_gate_of] of them at their clock gates"

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Each spare flop joins the clock net of the nearest register that no clock
# gate drives, so that the tree balances it with the registers around it and
# a change that uses it needs no clock wire.
set block [ord::get_db_block]
set free_registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    lappend spare_flops $inst
  } elseif { [$clock_pin getNet] != "NULL" && [clock_gate_driver [$clock_pin getNet]] == "" && \
             [llength [[clock_source_net [$clock_pin getNet]] getBTerms]] > 0 } {
    lappend free_registers [concat [$inst getLocation] [list [$clock_pin getNet]]]
  }
}
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set best ""
  foreach entry $free_registers {
    lassign $entry register_x register_y net
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set best_net $net
    }
  }
  [$spare findITerm CLK] connect $best_net
}
if { [llength $spare_flops] > 0 } {
  puts "Spare flops: [llength $spare_flops] joined the clock nets of their nearest free registers"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A buffer at a port's pin, between the port and the cells on its net
proc port_buffer { bterm master } {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  set name  [string map {[ _ ] ""} [$bterm getName]]
  set inst  [odb::dbInst_create $block $master "port_buffer_$name"]
  set out   [odb::dbNet_create $block "port_buffer_${name}_net"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
  } else {
    $bterm disconnect
    $bterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# Every input that reaches logic directly gets a buffer at its pin, as sign-off
# asks of each port that switches. Placement leaves ports bare, and only the
# hold repair later puts buffers on some of them. The buffers are kept from
# the repairs, which remove buffers they find on paths with slack.
# Clock pins are left bare: the tree's root buffer stands at each of them,
# and a port buffer ahead of it would add two stages to every register.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set count  0
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] in $clock_ports } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  port_buffer $bterm $master
  incr count
}

# Outputs that a register drives directly, the scan outputs among them, get a
# buffer too where a setting names one. Elsewhere the hold repair has so far
# put one on each of them.
set outputs 0
if { [info exists ::env(PORT_BUFFER_OUTPUTS)] } {
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_OUTPUTS)]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      continue
    }
    port_buffer $bterm $master
    incr outputs
  }
}
global_connect
puts "Port buffers: $count inputs and $outputs outputs buffered"
