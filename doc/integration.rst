.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing RXDF in the receiver DSP
.. ----------------------------------------------------------------------------

=======================
RXDF integration notes
=======================

RXDF is a hard block of one receiver slice, placed between the FEC decoder
and the OTN framer. The figures below come from run ``release``, the whole
sign-off run listed in *RXDF runs*, and from the layout that it signed off.

1. Placement and pins
=====================

1.1 Outline
-----------

The die is 291.06 by 72.765 um (run release), with the long edges on the
south and north. The block abuts the FEC decoder on its south edge and the
OTN framer on its north edge. Clocks, resets, AXI4-Lite, irq and the scan
ports are on the west edge, and the east edge has no pins. The standard-cell
rows stop 2.16 um inside the die on the west, south and east and 2.30 um
inside it on the north. The ten register files stand in one row on the south
edge of the core, from x = 126.3 um to 288.5 um.

1.2 Long edges
--------------

The stream and column pins lie on M5 at the die boundary, each a rectangle
24 nm wide and 84 nm deep. They are placed on the 48 nm M5 track grid, 0.240
or 0.288 um apart, as given below for run release.

=======  ==============  ====  ===========  =========  ===========
Edge     Interface       Pins  From x (um)  To x (um)  Mean pitch
=======  ==============  ====  ===========  =========  ===========
south    decoder stream  516   30.972       159.756    0.250 um
north    column port     520   159.996      288.780    0.248 um
=======  ==============  ====  ===========  =========  ===========

The pins are in the following order from west to east:

- On the south edge, s_axis_tlast, s_axis_tready, s_axis_tuser and
  s_axis_tvalid, then s_axis_tdata[0] to s_axis_tdata[511].
- On the north edge, col_avail, col_eof, col_req, col_sof and col_valid, then
  col_data[0], col_otucn[0], col_data[1], col_otucn[1], col_data[2] and
  col_otucn[2], then col_data[3] to col_data[511].

Note that col_otucn is interleaved with the three lowest bits of col_data,
because the pin placement orders the buses of an interface by bit index. The
LEF gives the exact position of every pin. Each neighbour must have its
matching pin at the same x on M5, and its other M5 shapes must keep the M5
spacing of 40 nm to the pin stubs.

1.3 West edge
-------------

The 147 west pins lie on M4, each 84 nm deep and 24 nm high, in three
groups from south to north.

==================  ====  ===========  =========
Group               Pins  From y (um)  To y (um)
==================  ====  ===========  =========
scan                34    2.460        22.332
clocks and resets   6     30.348       38.892
AXI4-Lite and irq   107   43.260       70.332
==================  ====  ===========  =========

The scan group runs from scan_en through scan_in[i] and scan_out[i] for
i = 0 to 15 to test_mode. The clock group is clk_cfg, clk_dsp, clk_otn,
rst_cfg_n, rst_dsp_n and rst_otn_n. In the AXI4-Lite group the single-bit
signals come first in name order, then the buses interleaved by bit index,
and irq last.

1.4 Layers
----------

Signal routing uses M2 to M7 (run release, with no signal wire on M1, M8 or
M9), and the supply pins are on M8. The LEF abstract obstructs M1 to M8 over
the whole block except a strip of 2.15 um along its east edge, so the top can
cross the block on M9 only. The top's M9 straps join the M8 supply pins of
section 3.1.

2. Clocks, resets and port timing
=================================

2.1 Clocks
----------

The block has three clocks, each on its own west-edge pin. The setup
uncertainties below are those of the block's constraints, and the hold
uncertainty is 8 ps on all three.

=======  =========  ==========  ===================================  =================
Clock    Frequency  Period      Source                               Setup uncertainty
=======  =========  ==========  ===================================  =================
clk_dsp  1.125 GHz  888.8 ps    DSP PLL, shared with the decoder     25 ps
clk_otn  1.0 GHz    1000 ps     framer, asynchronous to the others   30 ps
clk_cfg  562.5 MHz  1777.6 ps   DSP PLL, 1:2 with clk_dsp            40 ps
=======  =========  ==========  ===================================  =================

Every register and macro of the block is clocked on the rising edge. The
constraints assume a 50% duty cycle and a BUFx4_ASAP7_75t_R driving each
clock pin. Every rising edge of clk_cfg must coincide with a rising edge of
clk_dsp, within the window of section 2.4. Each clock must run while its
reset is asserted.

2.2 Clock latency
-----------------

Each clock has its own tree from its pin, and the insertion delay is limited
to 350 ps, offsets included. The clock report (``make check-clocks``) of the
layout of run release measures each tree at SS, extracted, with late
arrivals (5% derate), as given below.

=======  =====  =========  ==============  =========
Clock    Sinks  Mean (ps)  Insertion (ps)  Skew (ps)
=======  =====  =========  ==============  =========
clk_dsp  5634   249.4      258.8           15.4
clk_otn  5079   331.3      347.0           33.9
clk_cfg  207    243.4      251.7           14.1
=======  =====  =========  ==============  =========

Insertion is the latest arrival at a register or offset pin, and skew is the
spread over the registers without the offset pins. The deliberate offsets of
-40 ps lie on the macro clock pins and the fill loop's read address
registers, as *RXDF clock trees*, section 2 describes. No port register
carries an offset.

The port budgets count from the mean clock arrival over the registers of the
clock, and the port registers must lie close to that mean. Sign-off of run
release measures the arrivals from the clock pin, midway between early and
late, at each corner, as listed below. The last column is the mean over all
registers of the clock, which is the reference of the budgets. No port
register lies more than 10.3 ps from it. These arrivals are 18 to 25 ps lower
than those of the clock report, which takes the late arrival.

=======  ======  ==============  ========  =========  ========  =================
Clock    Corner  Port registers  Min (ps)  Mean (ps)  Max (ps)  All registers (ps)
=======  ======  ==============  ========  =========  ========  =================
clk_dsp  SS      516             225.5     228.2      233.1     229.3
clk_dsp  TT      516             171.2     174.3      178.4     175.8
clk_dsp  FF      516             142.5     146.3      150.2     147.9
clk_otn  SS      520             296.3     298.6      301.3     306.6
clk_otn  TT      520             231.5     233.1      235.2     239.0
clk_otn  FF      520             197.2     199.1      201.3     203.7
clk_cfg  SS      72              221.3     221.8      222.2     225.7
clk_cfg  TT      72              166.1     166.7      167.0     168.8
clk_cfg  FF      72              136.5     137.2      137.6     138.1
=======  ======  ==============  ========  =========  ========  =================

2.3 Matching the decoder's tree
-------------------------------

The decoder and RXDF share clk_dsp, and the stream budget counts from the
block's port registers. The top must balance its clk_dsp tree so that the
decoder's stream registers are clocked together with those port registers.
To do so, the top treats the block's clk_dsp pin as a sink with an insertion
delay equal to the all-register mean of section 2.2 (229.3 ps at SS and
147.9 ps at FF, run release), so the pin is reached that much earlier than
the decoder's registers. Any skew left between the two counts against the
budgets of section 2.6 in both directions. The framer is balanced in the same
way on clk_otn, and the control fabric on clk_cfg.

2.4 clk_cfg against clk_dsp
---------------------------

Paths between clk_cfg and clk_dsp are timed as synchronous, with a clk_cfg
edge on every second clk_dsp edge. Inside the block clk_cfg is balanced to
clk_dsp (225.7 against 229.3 ps mean at SS, run release). A phase error
between the two at the block's pins shifts these paths, and the worst of them
set the window that the top must keep.

The worst paths in each direction were reported between the two clocks on
the layout and parasitics of run release, with the sign-off constraints of
mode func. That timing session gave the same worst slacks overall as the
run (+130.5 ps setup at SS, +7.3 ps hold at FF). Its results are given below.

=======  =======  =====  ======  =========  ========================================
From     To       Check  Corner  Slack      Endpoint
=======  =======  =====  ======  =========  ========================================
clk_cfg  clk_dsp  setup  SS      +274.0 ps  u_compactor.u_tracker.runs_numerator_q[2]
clk_cfg  clk_dsp  hold   SS      +77.4 ps   u_dsp_events.clear_seen_q
clk_cfg  clk_dsp  hold   FF      +21.4 ps   u_dsp_events.clear_seen_q
clk_dsp  clk_cfg  setup  SS      +498.3 ps  u_regfile.rdata_q[11]
clk_dsp  clk_cfg  hold   SS      +92.2 ps   u_regfile.irq_q
clk_dsp  clk_cfg  hold   FF      +46.9 ps   u_regfile.rdata_q[21]
=======  =======  =====  ======  =========  ========================================

A late clk_cfg takes from the setup of the clk_cfg to clk_dsp paths and from
the hold of the clk_dsp to clk_cfg paths. An early clk_cfg takes from the
other two. The rising edge of clk_cfg at its pin must therefore lie between
21 ps before and 46 ps after that of clk_dsp at its pin, at every corner,
because hold at FF binds in both directions. The window comes on top of the
uncertainties of section 2.1. Shift mode has the same hold slacks and far
more setup slack.

2.5 Resets
----------

Each domain has its own active-low reset pin, which is asynchronous to every
clock and is sampled by a three-stage synchronizer in its domain. A reset
must be held low for at least four cycles of its clock, and any domain may be
reset alone. The constraints bound each reset pin to its first synchronizer
stage by one clk_dsp period and give it no budget, so the top needs no timing
relation between a reset and a clock. What each reset does is given in *RXDF
interface and behaviour*, section 3.2. The framer is expected to share the
otn reset, because a column frame in progress ends without col_eof when
rst_otn_n is asserted.

2.6 Port timing
---------------

The port budgets are listed below. Each is the input and output delay
outside the block, counted from the mean clock arrival at the block's
registers (section 2.2), with a minimum of 0 ps. The neighbours must meet the
same budgets from their side.

==================  =======  =====  ============  =================  ====
Interface           Clock    Edge   Delay         Input driver       Load
==================  =======  =====  ============  =================  ====
decoder stream      clk_dsp  south  355 ps        BUFx2_ASAP7_75t_R  4 fF
column port         clk_otn  north  450 ps        BUFx2_ASAP7_75t_R  4 fF
AXI4-Lite and irq   clk_cfg  west   890 ps        BUFx2_ASAP7_75t_R  10 fF
scan, shift mode    chain's  west   4 ns          BUFx2_ASAP7_75t_R  10 fF
==================  =======  =====  ============  =================  ====

Every data port has a register next to its pin, with at most a buffer or an
inverter between them. The exceptions are s_axil_bready and s_axil_rready,
which pass one gate (*RXDF interface and behaviour*, section 8.1).

3. Power
========

3.1 Supply pins
---------------

VDD and VSS are block pins on M8, each made of 11 straps 1.6 um wide that
run from x = 2.16 to 288.90 um. The straps of the two nets alternate at a
pitch of 3.2 um. VDD straps are centred at y = 6.36 + 6.4k um and VSS straps
at y = 3.16 + 6.4k um, for k = 0 to 10. Below them the grid has M7 straps at
a pitch of 21.6 um, M5 and M6 straps at 5.4 um over the logic, M5 straps
across the M4 supply pins of each register file, and M1 and M2 rails.

3.2 Power at the sustained workload
-----------------------------------

The power of run release was computed on the testbench's sustained workload.
That run carries five OTUC4 frames (I = 240, S = P = 4) at about 523 Gb/s of
information, with all three clocks at their sign-off periods. Its activity
was taken from the final netlist simulated without delays, over the whole
6,192 ns of the run including reset and start-up. Power was computed at TT
(0.7 V) with extracted parasitics, and is listed below.

==========================  ==========
Group                       Power (mW)
==========================  ==========
register files (10)         59.5
sequential cells            12.1
combinational cells         13.8
clock network               8.4
total                       93.8
leakage, within the above   1.4
==========================  ==========

These figures are estimates. The register files' Liberty is typical only and
gives their whole power, 5.97 to 5.99 mW for each 128x64 bank and 5.85 mW for
each 64x64 queue macro. Glitch power is not counted. Power at SS and FF was
not computed, nor was leakage at 100 C.

3.3 Static IR drop
------------------

The requirements limit the static drop to 2% per rail, and the drops of the
block and of the top add. Sign-off of run release computed the block's own
drop at the power of section 3.2 and 0.7 V, with each net held at the supply
over the whole length of its 11 M8 straps. The drop and what it leaves for
the top are given below.

====  =========  ============  ========================  ======================
Rail  Drop (mV)  Drop (%)      Worst point               Left for the top
====  =========  ============  ========================  ======================
VDD   9.81       1.40          bank 1, (185.7, 19.1) um  0.60% (4.2 mV at 0.7 V)
VSS   9.35       1.34          bank 1, (185.7, 18.7) um  0.66% (4.6 mV at 0.7 V)
====  =========  ============  ========================  ======================

The top's grid must keep its own drop at every point of the block's M8
straps within the share above, while it carries about 134 mA into the
block. Because the block was analysed with each strap held at the supply
along its whole length, the top's M9 straps must cross the M8 straps often
enough that the drop along a strap between two crossings also stays within
that share. Most of the current is drawn by the register-file row in the
south-east of the block.

The drop rests on the estimated power of section 3.2. It uses the register
files' Liberty power of about 6 mW each, more than the 2.5 mW a macro that
the requirements assume, so it is conservative on that account. It was
analysed at TT only, not at SS (0.63 V).

4. Test
=======

4.1 Test mode and shift
-----------------------

With test_mode at 1 the internal resets of all three domains are held
released. With scan_en at 1 the scan flops take their scan inputs and the
clock gates are enabled. Both inputs must be held at 0 in functional
operation. Shift is timed at 100 MHz, with all three clocks at 10 ns, and the
scan ports have the 4 ns budget of section 2.6 against the clock of their
chain. In run release the worst shift-mode paths had +746.1 ps of setup at SS,
on a crossing bound, and +7.3 ps of hold at FF.

4.2 Chains
----------

Every flip-flop except the 126 synchronizer flops is on one of 16 chains,
and each chain stays within one clock domain, so no lockup latch is needed.
Chain i runs from scan_in[i] to scan_out[i]. The ASAP7 scan flop has an
inverting output only, and a chain holds no other inverting cell, so a chain
of odd length inverts the shifted data. The chains of the layout of run
release are listed below.

==========  =======  ======  ================
Chains      Clock    Length  Data at scan_out
==========  =======  ======  ================
0           clk_cfg  198     as shifted in
1 to 7      clk_dsp  698     as shifted in
8           clk_dsp  694     as shifted in
9 to 14     clk_otn  719     inverted
15          clk_otn  715     inverted
==========  =======  ======  ================

The flow writes the order of the flops of every chain in scan_chains.tsv
beside its placed database. ``make check-scan`` shifts a pattern through
every chain of the final netlist in the simulator, and all 16 chains shifted
as expected on the layout of run release. No test patterns have been
generated, so the fault coverage is not known, and the capture cycle with
test_mode at 1 has not been timed as a mode of its own.

5. Hand-off views
=================

``make views`` writes the views of the block from the final database of the
layout into the ``views`` folder of the build. Each timing model is written
in a session of the layout tool with its own corner loaded alone, from the
constraints of mode func without the port drivers, so that no arc holds a
driver's delay or the clock to output of the other corner.

5.1 Views
---------

The views are listed below by their file names.

==========  ==============================  ==================================================
View        File                            Content
==========  ==============================  ==================================================
GDS         rxdf.gds                        final layout, merged with the cell layouts, in
                                            which the register files are left empty
LEF         rxdf.lef                        abstract with the pins of section 1 (west pins on
                                            M4, stream and column pins on M5), VDD and VSS on
                                            M8, and every used layer blocked over the die
Liberty     rxdf_slow.lib, rxdf_fast.lib    timing model of mode func at SS and at FF
netlist     rxdf.v                          final Verilog netlist without physical-only cells
SPEF        rxdf_slow.spef, rxdf_fast.spef  parasitics of the final layout, one extraction in
                                            each corner's session
SDC         rxdf_slow_func.sdc and the      constraints of modes func and shift, one file for
            three others of that pattern    each mode and corner
chain map   rxdf_scan_chains.tsv            clock, scan ports, length, inversion and flop
                                            order of each of the 16 chains
==========  ==============================  ==================================================

The kit has one set of extraction rules, so both SPEF files hold the same
resistance and capacitance. The chain map is traced through the final netlist
from each scan output back to its scan input, and must agree with the order
written when the chains were stitched. A chain inverts when it holds an odd
number of inverting cells, scan flops included.

5.2 Constraints
---------------

Each SDC view is written by the layout tool after the constraints of its mode
have been read on the extracted final layout. The port budgets then name the
register nearest the mean clock arrival as their reference
(``-reference_pin``). That register differs between SS and FF, so each corner
has a file of its own. The port drivers of the source constraints follow, and
then the planned clock offsets with their reasons. The offsets are commented
out, because the built tree gives them, and with propagated clocks a latency
on a pin would replace the tree's arrival at that pin. The same statements
stand active in rxdf_offsets.sdc, a copy of the block's offset constraints,
for timing the block with ideal clocks ahead of a tree. The exceptions are
kept without their reasons, which stand in the block's source constraints.

5.3 Timing models
-----------------

The models are used at the top as given below.

- Clock uncertainty is not in the models, and the top applies its own.
- The setup and hold values include the block's derates. The clock-to-output
  arcs do not, so the top must derate them like a cell's arcs (5%), and must
  not set a derate of 1.0 on the instance.
- The arcs hold no delay of a port driver. The top's own drivers apply.
- s_axil_awready and s_axil_wready are driven by one inverter. The late arc
  of each takes the other port at 46.08 fF, and the early arc a lighter
  load, so both are pessimistic (late by 109.5 ps at SS).
- The area attribute of the cell (11,343 um2) is not the outline, which the
  LEF gives.

Timed at the top from the mean clock arrival of section 2.2, the input slacks
at the budgets come out 8.6 to 25.5 ps larger than in the block's own
timing. The block's constraints launch an input from the late arrival at the
reference register and give reconvergence credit against it.

5.4 Read-back
-------------

``make check-views`` reads the views back at SS and at FF. The block is first
timed flat from the final database, with the view's SPEF and the sign-off
constraints of mode func. A small top then instantiates the block as a macro
from the LEF and the model of the same corner, with the drivers, loads and
budgets of the SDC view. At 21 ports of the three interfaces the setup and
hold at inputs and the late and early clock to output at outputs are
compared, each counted from the clock edge at the clock pin. A difference
over 5 ps fails, except on s_axil_awready, where the model must only bound
the block. The LEF's class, size, supply pins and pin edges are checked, and
every LEF pin must have a Liberty pin. ``make check-views-bad`` reads the FF
model at SS and passes only if the read-back fails.

The results of run views (*Hand-off views read back*, section 2) are given
below. Every port of the top also met its budget at both corners, and the
bad case failed on 44 items.

======  ===============  ==================  ====================
Corner  Figures matched  Largest difference  Port
======  ===============  ==================  ====================
SS      40 of 40         3.2 ps              s_axil_rready, setup
FF      40 of 40         1.2 ps              s_axil_rready, setup
======  ===============  ==================  ====================

The GDS, the netlist and the shift-mode SDC were not read back, and the arcs
of the scan, reset and test ports were not compared. The models rest on the
layout tool's extraction. Timed with the parasitics of run release instead,
the block's figures at the compared ports moved by up to 5.4 ps. Figures
that rest on the register files' typical-only Liberty are estimates.
