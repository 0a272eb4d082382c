.. ----------------------------------------------------------------------------
.. eco_spares.rst : release 3.1 interrupt output enable from spare cells
.. ----------------------------------------------------------------------------

=============================
RXDF release 3.1 ECO
=============================

Release 3.1 adds one control bit, CTRL[2] IRQ_OUT_ENABLE, to release 3.0.
While it is 0 the irq output stays low, and the sticky bits of IRQ_STATUS go
on being set, so software can silence one slice's interrupt line without
touching its enables or losing an event. A cfg reset sets it to 1, so the
block behaves as release 3.0 from reset on. The behaviour at the ports and
registers is given in *RXDF interface and behaviour*, sections 3.2, 8.2 and
8.4.

The change needs a new register and new logic after release 3.0's tape-out,
so it is made as a metal-only engineering change order (ECO) on the routed
3.0 database, with the spare cells that release 3.0 placed for this purpose
(*RXDF design plan*, section 15.7) and nothing else. No cell is
added, moved or resized, and the base layers stay those of release 3.0.
Releases 1.0 to 3.0 stay buildable and signed off as they are.

1. Sources
==========

The change to the RTL, the reference model and the testbench is one patch,
eco/irq_out_enable.patch. ``make irq-source`` applies it to a copy of
release 2.1's patched sources (release 1.1's patch, then release 2.1's) under
build/irq/source. rtl/, tb/ and both earlier patches are not edited. The
patch changes rxdf_regfile in four lines:

- ctrl_q widens to three bits and resets to 3'b101.
- A CTRL write loads wdata_q[2:0].
- irq_q loads ctrl_q[2] AND the OR of IRQ_STATUS AND IRQ_ENABLE.
- A CTRL read returns ctrl_q in bits 2 to 0.

2. Nets of release 3.0
======================

The new logic connects to the nets below, all in release 3.0's final netlist.
The ECO script finds each one by query from a register's name and checks the
cells between, as the notes say, and stops on any other netlist.

+----------------------------+------------+--------------------------------------------------+
| Signal                     | Net        | Found as                                         |
+============================+============+==================================================+
| CTRL write strobe          | _13269_    | B2 of the AO221 in front of ctrl_q[0], an AND4   |
+----------------------------+------------+--------------------------------------------------+
| CTRL write strobe inverted | _13270_    | A2 of that AO221, an inverter of the strobe      |
+----------------------------+------------+--------------------------------------------------+
| cfg reset, active high     | _13194_    | C of that AO221, an inverter                     |
+----------------------------+------------+--------------------------------------------------+
| cfg reset, active low      | _13193_    | input of that inverter; A1 of ctrl_q[1]'s AO33   |
+----------------------------+------------+--------------------------------------------------+
| write data bit 2 inverted  | _00407_    | QN of u_regfile.wdata_q[2]                       |
+----------------------------+------------+--------------------------------------------------+
| CTRL read select           | _12664_    | AND3 behind the inverter on B2 of the OA222 that |
|                            |            | reads ctrl_q[1] into read data bit 1             |
+----------------------------+------------+--------------------------------------------------+
| read value bit 2           | _12769_    | A1 of the AO32 in front of rdata_q[2], one OR2   |
+----------------------------+------------+--------------------------------------------------+
| irq's register input       | _44664_    | OA21 behind the hold buffer on irq_q's D; its B  |
|                            |            | is the active-low cfg reset                      |
+----------------------------+------------+--------------------------------------------------+
| scan link                  | _10895_    | QN of u_regfile.rst_delayed_q, SI of ctrl_q[1]   |
+----------------------------+------------+--------------------------------------------------+
| scan enable                | scan_en_l0_345_net | SE of ctrl_q[1]                          |
+----------------------------+------------+--------------------------------------------------+
| clock                      | clknet_leaf_7_clk_cfg | CLK of ctrl_q[1]                      |
+----------------------------+------------+--------------------------------------------------+

The active-low cfg reset is the synchronized reset ORed with test_mode, so
in test mode the new register, like every other, ignores the reset.

3. Gates
========

Cluster c19 at (14.1, 58.6) um lies 1 to 3 um from ctrl_q[0], ctrl_q[1],
irq_q's OA21 and the interrupt enable registers, and its four spare flops are
already clocked from clknet_leaf_7_clk_cfg, the leaf of ctrl_q[1]. Every
spare of the change is taken from it. ``make spare-cells`` on release 3.0
lists the cluster's 26 cells as unused.

The register stores IRQ_OUT_ENABLE as the RTL does. SDFHx1 has only a QN
output, so QN is its inverse (called enable_n below) and one inverter gives
the true value. The table below gives each spare's function and inputs,
with the Manhattan distance from the farthest driver or load, from release
3.0's placement.

+-------------------+----------+-------------------------------------------+------------------------------+--------+
| Spare             | Type     | Function                                  | Inputs                       | Reach  |
+===================+==========+===========================================+==============================+========+
| spare_c19_flop0   | SDFHx1   | IRQ_OUT_ENABLE, QN = enable_n             | D next, SI _10895_,          | 2.9 um |
|                   |          |                                           | SE scan_en_l0_345_net        |        |
+-------------------+----------+-------------------------------------------+------------------------------+--------+
| spare_c19_mux0    | AO22x1   | hold_n = write & ~data2, or ~write &      | _13269_, _00407_, _13270_,   | 21 um  |
|                   |          | enable_n                                  | enable_n                     |        |
+-------------------+----------+-------------------------------------------+------------------------------+--------+
| spare_c19_nand2   | NAND2x1  | next = ~(reset_n & hold_n), 1 in reset    | _13193_, hold_n              | 21 um  |
+-------------------+----------+-------------------------------------------+------------------------------+--------+
| spare_c19_nor2    | NOR2x1   | gate = ~reset & enable, to the OA21's B   | _13194_, enable_n            | 4.4 um |
+-------------------+----------+-------------------------------------------+------------------------------+--------+
| spare_c19_inv0    | INVx2    | enable                                    | enable_n                     | 2.9 um |
+-------------------+----------+-------------------------------------------+------------------------------+--------+
| spare_c19_andor0  | AO21x1   | read value 2 = select & enable | value 2, | _12664_, enable, _12769_     | 22 um  |
|                   |          | to the AO32's A1                          |                              |        |
+-------------------+----------+-------------------------------------------+------------------------------+--------+

The next state works out as next = reset | write & data2 | ~write & enable.
The irq gate moves the OA21's B from the active-low reset to ~reset &
enable, so irq_q loads enable AND the old next state, which already holds
the reset. The read-back term enters read value bit 2 ahead of the AO32,
which still applies the read strobe and the port reset. Six spares are
used; the cluster keeps 20 unused (3 flops, 1 AO22, 3 NAND2, 3 NOR2, 3
inverters, 1 AO21, 4 buffers, 2 XOR2) and its four ties.

The used spares' inputs leave their tie nets (spare_c19_low0 and
spare_c19_low2), whose other loads stay tied. The spares and the tie nets
are dont_touch in release 3.0. The used spares lose that mark, since they
become logic, and the tie nets get it back once their pins have moved.

4. Clock and scan
=================

The register is a spare flop that release 3.0 already hangs on
clknet_leaf_7_clk_cfg. That leaf also clocks ctrl_q[1], config_toggle_q,
rst_delayed_q, irq_enable_q[6:4] and otn_irq_status_q, and the flop's clock
pin was one of its sinks when the tree was built. No clock pin moves, so the
clock tree, its insertion delay and its skew are release 3.0's, and [frozen]
keeps the clock tree.

The register joins scan chain 0 (clk_cfg) in front of ctrl_q[1]: its SI
takes rst_delayed_q's QN, and its QN drives ctrl_q[1]'s SI. Both links are
under 1.5 um on one leaf. Chain 0 grows from 198 to 199 registers, and the
16 chains still hold every functional register. The ECO writes the chain map
with the register in its place, and the scan shift check and the views read
that map.

5. Timing
=========

Every new path ends in clk_cfg (1.6 ns in the grade). The scan links are
timed in shift mode at 100 MHz as well.

- Setup. The read-back term adds one AO21 and about 22 um of wire to the
  paths into rdata_q[2]. The worst of them is a clk_dsp counter read
  (u_dsp_events.gen_counter[5].value_q[2], 800 ps between the two clocks),
  with +387 ps at SS on the ECO layout. The paths into the new register and
  into irq_q have more than 1 ns.
- Hold. The shortest new paths are the two scan links, each a direct wire
  of under 1.5 um on one leaf: +15.8 ps (rst_delayed_q to the new flop) and
  +21.3 ps (the new flop to ctrl_q[1]) at FF. The register's own loop (QN,
  AO22, NAND2, D) has +42.9 ps, and the paths into irq_q and rdata_q[2] more
  than 49 ps. clk_cfg's skew is 4.0 ps at SS in release 3.0.
- A hold miss would be mended only with the cluster's spare buffers, on the
  branch that misses (the SI net for a scan link), buf0 and buf2 first since
  their tie nets are rerouted already. Each adds about 10 to 15 ps at FF.
  Every extra net would raise the goal of section 7 by one, with its reason.

The slacks above were read on the ECO layout at FF and SS, in both modes,
by an independent timing run of the review (*RXDF design review*, section 8).
``make VARIANT=1g25n eco-timing`` reports the touched nets at SS and FF, and
sign-off times every path.

6. Antennas
===========

No diode can be added. The kit's technology LEF gives no antenna rule, so
sign-off's antenna check has nothing to judge and the router's own check
finds nothing by construction. The new wires are kept short all the same.
The longest (about 22 um, to the AO22, the NAND2 and the AO32) are no
longer than the wires that release 3.0 already takes to gate inputs across
the register file. The ECO stage runs the antenna check after the detailed
route and stops on any violation. A violation would be mended by routing the
net again with a layer change near the gate, never by a diode.

7. Layout stage
===============

``make VARIANT=1g25n eco`` runs flow/eco.tcl with flow/eco_irq_change.tcl on
a copy of release 3.0's final database, as the flow variant 1g25n_eco, in
this order:

1. Read the database and open an incremental global route, with release
   3.0's layer settings.
2. Find and check the nets of section 2 and the spares of section 3.
3. Take the dont_touch mark off the six spares and their two tie nets.
4. Connect the pins of section 3, move irq's OA21 B, the AO32's A1 and
   ctrl_q[1]'s SI, and mark the tie nets dont_touch again.
5. Write the chain map with the register in chain 0.
6. Remove the wires of the touched nets, close the incremental global route,
   and route in detail.
7. Run the antenna check, and stop on a violation or an unrouted net.
8. Write the database. The flow's final report then extracts the parasitics
   and writes DEF, netlist and SPEF, and the GDS merge follows.

The filler cells stay where they are, since no cell moves, and release 3.0
has no metal fill. ``make VARIANT=1g25n eco-netlist-bad`` applies the change
a second time to the ECO's own database and must stop with the message that
read value bit 2 is no longer driven by an OR2, which is the first check the
changed netlist fails.

The nets whose wires change, and which bound the goal, are 17: the six new
nets (enable_n, enable, next, hold_n, gate, read value), the write strobe and
its inverse, the inverted write data bit 2, the reset and its inverse, the
read select, read value bit 2, the scan link, the scan enable, and the two
tie nets.

8. Sign-off
===========

signoff/rxdf_1g25n_eco.toml includes the locked limits of its name and the
block's common settings, runs the patched bench, and reads the ECO layout.

- design: the patched RTL and bench of build/irq/source, at the grade's
  clocks.
- files.synth: a synthesis of the patched sources (``make VARIANT=1g25n
  eco-netlist``). Unlike release 1.1, the new register holds its RTL value,
  so sign-off's equivalence check can compare the layout with a fresh
  synthesis. The layout's register keeps its spare name; the check matches
  renamed registers.
- [frozen]: start is release 3.0's final DEF, and ports, pins, pin order,
  outline, placement, base layers and clock tree are kept.
- goals: no cell added, removed, moved or resized, and at most 17 nets
  rerouted.

``make signoff`` builds release 3.1 after release 3.0 and runs the project's
own checks on its layout, with the four-state reset check on its patched
sources, beside the other releases.

9. Tests
========

The patched testbench checks the items below in its existing runs.

- CTRL reads bit 2 as 1 after a cfg reset; a dsp or otn reset alone leaves it
  as written.
- irq is 0 while IRQ_OUT_ENABLE is 0 with enabled bits pending, and the
  sticky bits go on being set.
- Let H be the clk_cfg edge that completes a CTRL write, at which ctrl_q
  loads and bvalid rises. With an enabled bit pending, a write of 1 raises
  irq at H+1 and a write of 0 drops it at H+1.
- A cfg reset alone restores 1, also while irq is high.
- A CTRL write with byte 0 left out changes nothing.
- IRQ_ENABLE and IRQ_STATUS behave as before.

The sustained workload still measures 956 clk_otn cycles for an OTUC4 frame
with no input stall, and the four-state reset bench on the patched sources
leaves no control output unknown. Mutants and coverage run on the patched
sources at the same bars.
