.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing RXDF in the receiver DSP
.. ----------------------------------------------------------------------------

=======================
RXDF integration notes
=======================

1. Placement
============

RXDF is a hard block with a 4:1 outline. It abuts the FEC decoder on its
south long edge and the OTN framer on its north long edge. The decoder stream
pins are on the south edge over the west 55% of the block, the column port
pins on the north edge over the east 45%, and the clocks, resets, AXI4-Lite,
interrupt and scan pins on the west edge. Signal routing uses M1 to M7 only,
so M8 and above are free over the block apart from its supply straps on M8.

2. Clocks and resets
====================

The block needs the three clocks of the plan's clock section. clk_cfg must
be derived from the same PLL as clk_dsp, at half its frequency and with
rising edges aligned, because paths between the two are timed as
synchronous. clk_otn is unrelated. The insertion delay of each tree, up to
350 ps including the deliberate offsets, is matched to the decoder's tree on
clk_dsp.

Each reset pin is asynchronous to everything and is sampled in its own
domain. Clocks must run while a reset is held, and a reset must be held for at
least four cycles of its clock. Any domain may be reset alone. What each reset
does is given in *RXDF interface and behaviour*, section 3.2. The framer is
expected to share the otn reset: a column frame in progress ends without
col_eof when rst_otn_n is asserted.

3. Port timing
==============

Every data port has a register next to its pin. The budgets are 355 ps on the
decoder stream, 450 ps on the column port and its request, and 890 ps on
AXI4-Lite and irq, counted from the mean clock arrival at the port registers.
The neighbours must meet the same budgets from their side.

4. Test
=======

In scan shift, test_mode holds every internal reset released and scan_en
selects the scan path. The block has 16 chains, each within one clock domain.
Chains pass through ASAP7 scan flops, whose output inverts, so a chain may
invert the shifted data. The chain map (domain, length and polarity of each
chain) is written by the flow next to the placed database.

5. Hand-off views
=================

``make views`` writes the views below from the signed-off database.

+----------------+-------------------------------------------+
| View           | Content                                   |
+================+===========================================+
| GDS            | layout, merged with the cell and macro    |
|                | layouts                                   |
+----------------+-------------------------------------------+
| LEF            | abstract with pins and obstructions       |
+----------------+-------------------------------------------+
| Liberty        | timing model at SS and at FF, each        |
|                | written with one corner loaded            |
+----------------+-------------------------------------------+
| netlist        | final Verilog netlist                     |
+----------------+-------------------------------------------+
| SPEF           | extracted parasitics                      |
+----------------+-------------------------------------------+
| SDC            | constraints by mode, with every offset    |
|                | and its reason                            |
+----------------+-------------------------------------------+
