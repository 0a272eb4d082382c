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
own output with the strobe inverted, and the synchronized cfg reset on its C
input, which forces a 1. The new next state is the same function ANDed with
the inverted reset,

    D = (write & data | ~write & q | reset) & ~reset = (write & data | ~write & q) & ~reset,

so one 2-input AND between the AO221 and the flop's D pin is enough. The
inverted reset already exists: the cfg reset reaches the AO221's C input
through an inverter, whose input net (an OR2 output with ten loads) is the
active-low reset. The ECO script finds each of these objects by query from
the flop's name and stops if any of them is not as described.

A metal-only change was looked for first and is not possible:

- The 1.0 layout has no spare cells. The ECO script counts placed cells
  whose output has no load, other than tie, tap, fill and decap cells, and
  finds none.
- The new next state depends on ctrl_q[1] itself. Its output feeds only the
  CTRL read multiplexer, the inverter into the AO221 and the next flop of its
  scan chain. None of these computes the new function, and none is free to
  be rewired, because each still serves the 1.1 logic.

The new cell is an AND2x2 in LVT, like the cells around it. The change adds
one cell and one net, and touches three nets: the AO221's output, the new D
net and the active-low reset, which gains one load.

3. Layout
=========

The ECO stage reads the final 1.0 database and runs these steps, in this
order, in one script:

1. Check the netlist objects of section 2 and count spare cells.
2. Remove the filler cells in the free sites nearest the flop, insert the
   AND2 and connect it.
3. Lock every start cell, legalize the new cell by detailed placement, and
   check that no start cell moved.
4. Refill the remaining gaps with filler cells of a prefix of their own.
5. Incremental global route of the touched nets, with their old wires
   removed.
6. Detailed route, then an antenna check.
7. Write the database for the flow's final report, which extracts the
   parasitics and writes DEF, netlist and SPEF, and for the GDS merge.

No timing repair follows. The flop is in clk_cfg, whose worst setup slack in
release 1.0 is +456.5 ps at SS, and the added gate only lengthens the path
into D, so hold cannot get worse.

4. Sign-off
===========

The ECO has its own sign-off configuration, signoff/rxdf_eco.toml. It
includes the same locked limits and differs from signoff/rxdf.toml in these
points:

- design: the patched RTL and bench of build/eco/source.
- files.synth: the patched RTL synthesized as for release 1.0, for the bench
  on netlists and for equivalence.
- files.def and files.gds: the ECO layout.
- [frozen]: start is the final DEF of release 1.0, and ports, pins, pin
  order, outline, clock tree and placement are kept. Logic and the netlist
  change by design, and base layers change because a cell is added.
- goals on the [frozen] figures: one cell added, no start cell moved, and
  at most ten nets rerouted.

``make signoff`` builds both layouts and runs the project's own checks on
each, with the four-state reset check on the patched RTL for release 1.1,
and then ``signoff run`` on both configurations.

5. Tests
========

The patched testbench enables the column port before traffic in every run
that expects a frame, and adds the checks below to its existing runs.

- COL_ENABLE reads 0 after each reset of the cfg domain, and after all three
  together.
- With COL_ENABLE at 0, col_avail stays 0 while frames arrive, until the
  write of 1. The input stalls only once the buffer is full.
- A CTRL write in the first clk_cfg cycle after each reset ends.
- An otn reset alone with COL_ENABLE at 1 reloads 1.
- A cfg reset alone in the middle of a frame, with the effect of section 3.3
  of the interface document on offered, accepted and delivered frames.

The sustained workload still measures 956 clk_otn cycles for an OTUC4 frame
and no input stall. Mutants and coverage run on the patched RTL at the same
bars.
