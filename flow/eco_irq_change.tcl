# ----------------------------------------------------------------------------
# eco_irq_change.tcl : release 3.1 IRQ_OUT_ENABLE from release 3.0's spares
# ----------------------------------------------------------------------------
# Needs $block. Leaves the nets whose pins change in $touched and the spare
# cells taken in $used.
source [file join [file dirname [info script]] eco_lookup.tcl]

# ----------------------------------------------------------------------------
# Nets of release 3.0's netlist
# ----------------------------------------------------------------------------
# CTRL[0] resets to 1, as the new bit does: its next state is an AO221 with
# the write strobe on B2, its inverse on A2 and the active-high cfg reset on C.
set ctrl0      [find_register $block {u_regfile.ctrl_q\[0\]*}]
set ctrl0_next [driver_of [pin_net $ctrl0 D]]
expect_master $ctrl0_next AO221* "the next state of CTRL\[0\]"

set write_net [pin_net $ctrl0_next B2]
expect_master [driver_of $write_net] AND4* "the driver of the CTRL write strobe"

set write_n_net [pin_net $ctrl0_next A2]
set write_inverter [driver_of $write_n_net]
expect_master $write_inverter INV* "the driver of the inverted CTRL write strobe"
if { [pin_net $write_inverter A] != $write_net } {
  eco_stop "A2 of [$ctrl0_next getName] is not the inverse of B2"
}

set reset_net [pin_net $ctrl0_next C]
set reset_inverter [driver_of $reset_net]
expect_master $reset_inverter INV* "the driver of the cfg reset"
set reset_n_net [pin_net $reset_inverter A]

# CTRL[1] resets to 0 through an AO33 on the same strobe and reset
set ctrl1      [find_register $block {u_regfile.ctrl_q\[1\]*}]
set ctrl1_next [driver_of [pin_net $ctrl1 D]]
expect_master $ctrl1_next AO33* "the next state of CTRL\[1\]"
if { [pin_net $ctrl1_next A1] != $reset_n_net || [pin_net $ctrl1_next B2] != $write_net } {
  eco_stop "[$ctrl1_next getName] does not share the write strobe and reset of CTRL\[0\]"
}

# Write data bit 2 leaves its register inverted
set wdata2      [find_register $block {u_regfile.wdata_q\[2\]*}]
set data_n_net  [pin_net $wdata2 QN]

# The CTRL read select: CTRL[1]'s read term is an OA222 whose B pair holds
# the inverted bit and the inverted select.
set ctrl1_value [pin_net $ctrl1_next A3]
set ctrl1_inverter [driver_of $ctrl1_value]
expect_master $ctrl1_inverter INV* "the driver of CTRL\[1\]'s value"
if { [pin_net $ctrl1_inverter A] != [pin_net $ctrl1 QN] } {
  eco_stop "A3 of [$ctrl1_next getName] is not CTRL\[1\]"
}
set read_terms {}
foreach iterm [$ctrl1_value getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
    foreach load [[pin_net $inst Y] getITerms] {
      if { [string match OA222* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] == "B1" } {
        lappend read_terms [$load getInst]
      }
    }
  }
}
if { [llength $read_terms] != 1 } {
  eco_stop "expected one OA222 read term of CTRL\[1\], found [llength $read_terms]"
}
set select_n_net [pin_net [lindex $read_terms 0] B2]
set select_inverter [driver_of $select_n_net]
expect_master $select_inverter INV* "the driver of the inverted CTRL read select"
set select_net [pin_net $select_inverter A]
expect_master [driver_of $select_net] AND3* "the driver of the CTRL read select"

# Read data bit 2: an AO32 loads the read value on A1, which one OR2 drives
set rdata2      [find_register $block {u_regfile.rdata_q\[2\]*}]
set rdata2_next [driver_of [pin_net $rdata2 D]]
expect_master $rdata2_next AO32* "the next state of read data bit 2"
set read_net [pin_net $rdata2_next A1]
expect_master [driver_of $read_net] OR2* "the driver of read value bit 2"
if { [$read_net getITermCount] != 2 } {
  eco_stop "read value bit 2 [$read_net getName] has other loads"
}

# irq's register input: a hold buffer after an OA21 that clears it in reset
set irq_flop [find_register $block {u_regfile.irq_q*}]
set irq_hold [driver_of [pin_net $irq_flop D]]
expect_master $irq_hold BUF* "the driver of irq's register input"
set irq_next [driver_of [pin_net $irq_hold A]]
expect_master $irq_next OA21* "the next state of irq"
if { [pin_net $irq_next B] != $reset_n_net } {
  eco_stop "B of [$irq_next getName] is not the inverted cfg reset"
}

# Scan: the new register goes in front of CTRL[1] in its chain
set link_net    [pin_net $ctrl1 SI]
set scan_en_net [pin_net $ctrl1 SE]
set clock_net   [pin_net $ctrl1 CLK]
set previous    [driver_of $link_net]
expect_master $previous SDFH* "the register before CTRL\[1\] in its chain"

foreach {role net} [list "CTRL write" $write_net "CTRL write inverted" $write_n_net \
                      "cfg reset" $reset_net "cfg reset inverted" $reset_n_net \
                      "write data 2 inverted" $data_n_net "CTRL read select" $select_net \
                      "read value 2" $read_net "irq next state" [pin_net $irq_next Y] \
                      "scan link" $link_net "scan enable" $scan_en_net "clk_cfg leaf" $clock_net] {
  puts [format "ECO %-22s %s" $role [$net getName]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is unused while no output is connected and every input but a
# flop's clock is tied low
proc spare_unused { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" } {
      set net [$iterm getNet]
      if { $net == "NULL" || ![string match TIELO* [[[driver_of $net] getMaster] getName]] } {
        return 0
      }
    }
  }
  return 1
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# The nearest unused spare of a type to a cell, by distance then name
proc nearest_spare { block pattern master_pattern to } {
  set best {}
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]] } {
      continue
    }
    if { [spare_unused $inst] } {
      lappend best [list [distance $inst $to] [$inst getName] $inst]
    }
  }
  if { $best == {} } {
    eco_stop "no unused spare $master_pattern within $pattern"
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $best]] 0 2]
}

# The register is a spare flop already clocked from CTRL[1]'s leaf, so the
# clock tree stays as it is.
set flop [nearest_spare $block spare_* SDFH* $ctrl1]
if { [pin_net $flop CLK] != $clock_net } {
  eco_stop "the nearest unused spare flop [$flop getName] is not on [$clock_net getName]"
}
regexp {^(spare_c[0-9]+_)} [$flop getName] -> cluster
set mux    [nearest_spare $block ${cluster}* AO22* $flop]
set nand   [nearest_spare $block ${cluster}* NAND2* $flop]
set nor    [nearest_spare $block ${cluster}* NOR2* $flop]
set inv    [nearest_spare $block ${cluster}* INV* $flop]
set andor  [nearest_spare $block ${cluster}* AO21* $flop]
set used   [list $flop $mux $nand $nor $inv $andor]

set tie_nets {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK" && [lsearch -exact $tie_nets [$iterm getNet]] < 0 } {
      lappend tie_nets [$iterm getNet]
    }
  }
  puts [format "ECO spare %-18s %-20s at %6.2f %6.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr { [lindex [$inst getLocation] 0] / 1000.0 }] [expr { [lindex [$inst getLocation] 1] / 1000.0 }]]
}

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The register holds IRQ_OUT_ENABLE, so its QN is the inverse:
#   hold_n = write & ~data2 | ~write & ~enable      (AO22)
#   next   = ~(reset_n & hold_n) = reset | mux      (NAND2), a reset stores 1
#   gate   = ~(reset | ~enable)                     (NOR2) on irq's OA21 B
#   read   = select & enable | read value 2         (INV, AO21) on the AO32 A1
proc new_net { block name } {
  if { [$block findNet $name] != "NULL" } {
    eco_stop "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts [format "ECO connect %-18s %-3s %s -> %s" [$inst getName] $pin \
    [expr { $old == "NULL" ? "-" : [$old getName] }] [$net getName]]
}

# The spares and their tie nets are held dont_touch. The used spares become
# logic, and the tie nets are held again once their pins have moved.
foreach inst $used {
  $inst setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

set enable_n_net [new_net $block eco_irq_out_enable_n]
set enable_net   [new_net $block eco_irq_out_enable]
set next_net     [new_net $block eco_irq_out_enable_next]
set hold_n_net   [new_net $block eco_irq_out_enable_hold_n]
set gate_net     [new_net $block eco_irq_gate]
set read_new_net [new_net $block eco_rdata2_value]

connect $flop  QN  $enable_n_net
connect $flop  D   $next_net
connect $flop  SE  $scan_en_net
connect $flop  SI  $link_net
connect $ctrl1 SI  $enable_n_net

connect $mux   A1  $write_net
connect $mux   A2  $data_n_net
connect $mux   B1  $write_n_net
connect $mux   B2  $enable_n_net
connect $mux   Y   $hold_n_net
connect $nand  A   $reset_n_net
connect $nand  B   $hold_n_net
connect $nand  Y   $next_net

connect $nor   A   $reset_net
connect $nor   B   $enable_n_net
connect $nor   Y   $gate_net
connect $irq_next B $gate_net

connect $inv   A   $enable_n_net
connect $inv   Y   $enable_net
connect $andor A1  $select_net
connect $andor A2  $enable_net
connect $andor B   $read_net
connect $andor Y   $read_new_net
connect $rdata2_next A1 $read_new_net

foreach net $tie_nets {
  $net setDoNotTouch 1
}

set touched [concat [list $enable_n_net $enable_net $next_net $hold_n_net $gate_net $read_new_net \
  $write_net $write_n_net $data_n_net $reset_net $reset_n_net $select_net $read_net $link_net $scan_en_net] \
  $tie_nets]

# Used spares, for the checks that read the layout
if { [info exists ::env(ECO_SPARE_LIST)] } {
  set channel [open $::env(ECO_SPARE_LIST) w]
  puts $channel [join [lmap inst $used { $inst getName }] \n]
  close $channel
}

# ----------------------------------------------------------------------------
# Chain map
# ----------------------------------------------------------------------------
# The new register stands in front of CTRL[1] in its chain
if { [info exists ::env(ECO_CHAIN_MAP)] } {
  set channel [open $::env(ECO_CHAIN_MAP)]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set inserted 0
  set mapped {}
  foreach line $lines {
    set fields [split $line \t]
    set at [lsearch -exact $fields [$ctrl1 getName]]
    if { ![string match #* $line] && $at > 5 } {
      set fields [linsert $fields $at [$flop getName]]
      lset fields 4 [expr { [lindex $fields 4] + 1 }]
      incr inserted
      puts "ECO chain          [lindex $fields 0] ([lindex $fields 1]), now [lindex $fields 4] registers"
    }
    lappend mapped [join $fields \t]
  }
  if { $inserted != 1 } {
    eco_stop "[$ctrl1 getName] stands in $inserted chains of the map"
  }
  set channel [open $::env(ECO_CHAIN_MAP) w]
  puts $channel [join $mapped \n]
  close $channel
}
