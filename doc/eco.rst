.. ----------------------------------------------------------------------------
.. eco.rst : release 1.1 change of the column enable's reset value
.. ----------------------------------------------------------------------------

=============================
RXDF release 1.1 ECO
=============================

Release 1.1 changes one reset value. CTRL.COL_ENABLE resets to 0 in place
of 1, so that the framer is offered no frame until software has written
CTRL.COL_ENABLE = 1 after the slice is configured. RX_ENABLE keeps its reset
value of 1, and nothing else changes. The behaviour at the ports and
registers is given in *RXDF interface and behaviour*, section 3.3. The change
comes after the layout of release 1.0 was frozen, so it is made as an
engineering change order (ECO) on the routed 1.0 database, and release 1.0
stays buildable and signed off as it is.

1. Sources
==========

The RTL, testbench, constraints and layout scripts of release 1.0 are not
edited, so ``make`` still rebuilds the 1.0 database. The change to the RTL,
the reference model and the testbench is one patch, applied by ``make
eco-source`` to a copy of rtl/, tb/ and design.json under build/eco/source.
The patch changes the RTL in two places:

- rxdf_regfile: the synchronous reset value of ctrl_q becomes 2'b01 (bit 1
  is COL_ENABLE).
- rxdf_otn_status: the comment above the reload of the held word gives its
  real reason. The held word has no reset, and at power-up the toggle shows
  no change, so the word is loaded when the otn reset ends.

The otn side is not changed. Its held copy of COL_ENABLE is loaded on every
toggle from the cfg side and at the end of its own reset, which is what both
releases need.

2. Netlist change
=================

In the 1.0 netlist the next state of u_regfile.ctrl_q[1] is one AO221 cell.
It ORs three terms: the write data with the CTRL write strobe, the register's
own value with the strobe inverted, and the synchronized cfg reset on its C
input, which forces a 1. The write data reaches A2 through an inverter from
the QN output of its own register, and the register's value reaches B1
through an inverter from the flop's QN.

The change is made with these cells alone, by storing the inverse of
COL_ENABLE in the flop. With A2 moved to the inverted write data, the AO221
computes

    s' = reset | write & ~data | ~write & s

so the reset stores 1, which is COL_ENABLE = 0, and a write stores the
inverse of the data bit. The two loads that read the register's value then
swap sides: the CTRL read multiplexer moves from QN to the inverter's output,
and the gate that feeds the otn side's held word moves from the inverter's
output to QN. The inverter itself, the AO221's B1 and the next scan flop's SI
keep their nets, so the scan chain and its polarity are unchanged. Test mode
holds the internal reset released, as before.

The change is metal-only: no cell is added, removed, moved or resized, and
only the wires of four nets change (the flop's QN, the inverter's output, and
the write data bit and its inverse). The search for it went in this order:

- Spare cells. The 1.0 layout has none. The ECO script counts placed logic
  cells whose outputs have no load and finds none.
- A net that already carries the new next state or a term of it (the
  active-low reset with the AO221's output). One exists, but using it needs a
  new 2-input AND in front of the flop's D pin.
- A change of the stored polarity, which keeps the AO221 as it is. This
  needs the inverse of the write data bit, which is the QN net of its
  register, and so needs no cell. It was chosen.

The script finds each object by query from the flop's name, checks that the
cells are an AO221 and two inverters wired as described, and stops if they
are not.

3. Layout
=========

The ECO stage reads the final 1.0 database and runs these steps, in this
order, in one script:

1. Find and check the objects of section 2, and count the spare cells.
2. Remove the wires of the four nets and open an incremental global route.
3. Move the pins as section 2 gives.
4. Close the incremental global route, then route the four nets in detail.
5. Check antennas, and stop on a violation or an unrouted net.
6. Write the database for the flow's final report, which extracts the
   parasitics and writes DEF, netlist and SPEF, and for the GDS merge.

Placement and filler cells are not touched, so no legalization runs. No
timing repair follows either. Every path that changes starts and ends in
clk_cfg or crosses to the otn side's held word. The clk_cfg setup slack of
release 1.0 is +456.5 ps at SS, and sign-off times hold at SS and FF on the
ECO layout as on any other.

4. Sign-off
===========

The ECO has its own sign-off configuration, signoff/rxdf_eco.toml. It
includes the same locked limits and differs from signoff/rxdf.toml in these
points:

- design: the patched RTL and bench of build/eco/source.
- files.synth: release 1.0's synthesized netlist after the same change,
  made by the same script (``make eco-netlist``). Sign-off's equivalence
  check pairs registers of equal polarity, and the change stores ctrl_q[1]
  inverted, as a retiming would, so a fresh synthesis of the patched RTL
  cannot serve; tried with it, equivalence failed on ctrl_q[1] and its two
  readers. Sign-off's RTL check compares the ECO's final netlist with the
  patched RTL, and its netlist simulation runs the patched bench on both
  netlists.
- files.def and files.gds: the ECO layout.
- [frozen]: start is the final DEF of release 1.0, and ports, pins, pin
  order, outline, clock tree, placement and base layers are kept. The logic
  and the netlist change by design.
- goals on the [frozen] figures: no cell added, none moved, and at most four
  nets rerouted.

``make signoff`` builds both layouts and runs the project's own checks on
each, with the four-state reset check on the patched RTL for release 1.1,
and then ``signoff run`` on both configurations. ``make views`` builds the
hand-off views of release 1.1 from the ECO layout, and ``make views
LAYOUT=base`` those of release 1.0.

5. Tests
========

The patched testbench enables the column port before traffic in every run
that expects a frame, and adds the checks below to its existing runs.

- COL_ENABLE reads 0 after each reset of the cfg domain, and after all three
  together. col_avail stays 0 at the pin after all three resets, released in
  several orders, cfg and otn in the same cycle among them, until the write
  of 1.
- With COL_ENABLE at 0, col_avail stays 0 while frames arrive, until the
  write of 1. The input stalls only once the buffer is full.
- A CTRL write in the first clk_cfg cycle after each reset ends, accepted
  within the bound of the interface document, section 8.1.
- An otn reset alone reloads COL_ENABLE: 1 stays 1 and 0 stays 0, with frames
  arriving.
- A cfg reset alone in the middle of a frame, with the effect of section 3.3
  of the interface document on offered, accepted and delivered frames.

The sustained workload still measures 956 clk_otn cycles for an OTUC4 frame
and no input stall. Mutants and coverage run on the patched RTL at the same
bars.
