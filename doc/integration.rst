.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing RXDF in the receiver DSP
.. ----------------------------------------------------------------------------

=======================
RXDF integration notes
=======================

RXDF is a hard block of one receiver slice, placed between the FEC decoder
and the OTN framer. The figures below come from run ``release-1.0``, the
whole sign-off run of the release 1.0 layout, and from the project's own
checks and views on that layout. Release 1.1 is a metal-only ECO of that
layout (*RXDF release 1.1 ECO*). Run ``release-1.1`` measured the same
outline, pin, clock, timing, drop and view figures on it. Its power at the
sustained workload is 92.1 mW against 92.2 mW, since the bench of release
1.1 writes CTRL before its traffic, and section 2.6 gives the bring-up order
that release 1.1 needs.

1. Placement and pins
=====================

1.1 Outline
-----------

The die is 291.06 by 72.765 um (run release-1.0), with the long edges on the
south and north. The block abuts the FEC decoder on its south edge and the
OTN framer on its north edge. Clocks, resets, AXI4-Lite, irq and the scan
ports are on the west edge, and the east edge has no pins. The standard-cell
rows stop 2.16 um inside the die on the west, south and east and 2.30 um
inside it on the north. The ten register files stand in one row on the south
edge of the core, from x = 126.28 um to 288.51 um, with a halo of 2 um on
their west and east sides.

1.2 Long edges
--------------

The stream and column pins lie on M5 at the die boundary, each a rectangle
24 nm wide and 84 nm deep, on the 48 nm M5 track grid. The decoder pins end
at the west halo of the register-file row (x = 124.28 um), so that no port
net runs under the macros, and stand 0.144 or 0.192 um apart. The column
pins stand 0.240 or 0.288 um apart over the east zone. Their extent in the
final layout of run release-1.0 is given below.

=======  ==============  ====  ===========  =========  ===========
Edge     Interface       Pins  From x (um)  To x (um)  Mean pitch
=======  ==============  ====  ===========  =========  ===========
south    decoder stream  516   30.924       124.188    0.181 um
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

Signal routing uses M2 to M7 (run release-1.0, with no signal wire on M1,
M8 or M9), and the supply pins are on M8. The LEF abstract obstructs M1 to
M8 over the whole die, so the top can cross the block on M9 only. The top's
M9 straps join the M8 supply pins of section 3.1.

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
clock pin. The clock pins have no port buffer, and each drives the first
buffers of its own tree directly. Every rising edge of clk_cfg must coincide
with a rising edge of clk_dsp, within the window of section 2.4. Each clock
must run while its reset is asserted. A clock may run below its frequency,
as long as clk_otn stays between 0.6 and 16 times the frequency of clk_dsp
(*RXDF interface and behaviour*, section 3.1).

2.2 Clock latency
-----------------

Each clock has its own tree from its pin, and the insertion delay is limited
to 350 ps, offsets included. The clock report (``make check-clocks``) of the
layout of run release-1.0 measures each tree at SS, extracted by the layout
tool, with late arrivals (5% derate), as given below.

=======  =====  =========  ==============  =========
Clock    Sinks  Mean (ps)  Insertion (ps)  Skew (ps)
=======  =====  =========  ==============  =========
clk_dsp  5634   221.3      231.2           17.6
clk_otn  5102   263.8      276.8           33.9
clk_cfg  207    222.4      226.0           7.1
=======  =====  =========  ==============  =========

Insertion is the latest arrival at a register, macro clock pin or offset pin,
and skew is the spread over the registers and macro clock pins without the
offset pins. The only deliberate offset is -40 ps on the write clocks of the
ten register files, in clk_dsp, as *RXDF clock trees*, section 2 describes.
It was realized at -38.5 to -42.0 ps. The read clocks of the register files
have no offset. No port register carries an offset.

The port budgets count from the mean clock arrival over the registers of the
clock, and the port registers must lie close to that mean. Sign-off of run
release-1.0 measures the arrival at every register from the clock pin, at
each corner and with its own extraction. The arrivals at the port registers
are listed below. The last column is the mean over all registers of the
clock, which is the reference of the budgets. No port register lies more
than 11.0 ps from it. These means are 16 to 19 ps lower than those of the
clock report, which takes the late arrival.

=======  ======  ==============  ========  =========  ========  =================
Clock    Corner  Port registers  Min (ps)  Mean (ps)  Max (ps)  All registers (ps)
=======  ======  ==============  ========  =========  ========  =================
clk_dsp  SS      516             199.4     201.1      203.2     202.8
clk_dsp  TT      516             151.8     153.8      159.1     155.6
clk_dsp  FF      516             126.8     129.4      136.8     131.1
clk_otn  SS      520             234.6     240.4      245.3     245.5
clk_otn  TT      520             186.6     190.6      194.7     192.6
clk_otn  FF      520             161.3     165.0      168.8     165.4
clk_cfg  SS      72              204.2     204.9      205.6     206.5
clk_cfg  TT      72              154.4     155.2      155.8     155.2
clk_cfg  FF      72              127.5     128.3      128.9     127.2
=======  ======  ==============  ========  =========  ========  =================

2.3 Matching the decoder's tree
-------------------------------

The decoder and RXDF share clk_dsp, and the stream budget counts from the
block's port registers. The top must balance its clk_dsp tree so that the
decoder's stream registers are clocked together with those port registers.
To do so, the top treats the block's clk_dsp pin as a sink with an insertion
delay equal to the all-register mean of section 2.2 (202.8 ps at SS and
131.1 ps at FF, run release-1.0), so the pin is reached that much earlier
than the decoder's registers. Any skew left between the two counts against
the budgets of section 2.7 in both directions. The framer is balanced in the
same way on clk_otn, and the control fabric on clk_cfg.

2.4 clk_cfg against clk_dsp
---------------------------

Paths between clk_cfg and clk_dsp are timed as synchronous, with a clk_cfg
edge on every second clk_dsp edge. Inside the block clk_cfg is balanced to
clk_dsp (206.5 against 202.8 ps mean at SS, run release-1.0). A phase error
between the two at the block's pins moves every slack of these paths by the
same amount, and the worst of them set the window that the top must keep.

``make cfg-window`` times the final layout with the SPEF view of one corner,
the Liberty of that corner alone and the constraints of mode func, once at SS
and once at FF. It reports the worst setup and hold slack in each direction
and the window of clk_cfg arrival that they leave. It fails if a clock is
missing, if a loaded net has no parasitics, if a direction has no timed path,
or if the window does not contain zero. Its results on the layout of run
release-1.0 are given below.

=======  =======  =====  ======  =========  =================================
From     To       Check  Corner  Slack      Endpoint
=======  =======  =====  ======  =========  =================================
clk_cfg  clk_dsp  setup  SS      +264.7 ps  u_compactor.u_input_slice.ready_q
clk_cfg  clk_dsp  setup  FF      +549.6 ps  u_compactor.u_input_slice.ready_q
clk_cfg  clk_dsp  hold   SS      +64.8 ps   u_dsp_events.irq_status_q[1]
clk_cfg  clk_dsp  hold   FF      +18.2 ps   u_dsp_events.irq_status_q[1]
clk_dsp  clk_cfg  setup  SS      +453.2 ps  u_regfile.rdata_q[0]
clk_dsp  clk_cfg  setup  FF      +625.6 ps  u_regfile.rdata_q[0]
clk_dsp  clk_cfg  hold   SS      +77.4 ps   u_regfile.irq_q
clk_dsp  clk_cfg  hold   FF      +38.2 ps   u_regfile.irq_q
=======  =======  =====  ======  =========  =================================

A late clk_cfg takes from the setup of the clk_cfg to clk_dsp paths and from
the hold of the clk_dsp to clk_cfg paths. An early clk_cfg takes from the
other two. The window is therefore 64.8 ps early to 77.4 ps late at SS, and
18.2 ps early to 38.2 ps late at FF, where hold binds in both directions.
Run by hand with a source latency of 60 ps added to clk_cfg, the script
failed at FF on a hold slack of -21.8 ps from clk_dsp to clk_cfg, and the
other three slacks moved by exactly 60 ps. It also failed on a SPEF of
another design, on constraints without clk_cfg and on constraints that cut
every path from clk_cfg to clk_dsp.

The same sessions gave +112.7 ps as the worst setup slack of all paths at SS
and +9.7 ps as the worst hold slack at FF, against +119.0 and +9.6 ps in
sign-off, which extracts the layout itself. Timed by the same script with
the parasitics of sign-off's extraction, the window at FF was 16.8 ps early
to 38.5 ps late. The rising edge of clk_cfg at its pin must therefore lie
between 16 ps before and 38 ps after that of clk_dsp at its pin, at every
corner. The window comes on top of the uncertainties of section 2.1. It was
measured in mode func only.

2.5 Resets
----------

Each domain has its own active-low reset pin, which is asynchronous to every
clock and is sampled by a three-stage synchronizer in its domain. A reset
must be held low for at least four cycles of its clock, and any domain may be
reset alone. At power-up the three resets must overlap as section 2.6 gives.
The constraints bound each reset pin to its first synchronizer stage by one
clk_dsp period and give it no budget, so the top needs no timing relation
between a reset and a clock. What each reset does is given in *RXDF
interface and behaviour*, section 3.2. The framer is expected to share the
otn reset, because a column frame in progress ends without col_eof when
rst_otn_n is asserted.

2.6 Bring-up order
------------------

From release 1.1 on, CTRL.COL_ENABLE resets to 0, so the block offers the
framer no frame until software enables the column port. The slice is
brought up in this order:

1. Start clk_dsp, clk_cfg and clk_otn, and hold all three reset pins low
   together for at least six clk_cfg cycles (*RXDF interface and
   behaviour*, section 3.2).
2. Release the resets, in any order.
3. Configure the framer and the rest of the slice. RX_ENABLE is 1 from
   reset, so frames from the decoder are accepted and held in the buffer
   meanwhile. Once the buffer is full the input stalls (s_axis_tready at 0)
   until the framer takes the first frame.
4. Write CTRL = 0x3 (RX_ENABLE and COL_ENABLE), or 0x7 on release 3.1,
   which keeps IRQ_OUT_ENABLE set (section 9.1). col_avail rises within 40
   clk_cfg cycles once two groups of a frame are held.
5. Let the framer request frames.

After a reset of clk_cfg's domain alone, COL_ENABLE is 0 again and step 4
must be repeated. A frame in delivery is completed, and the next one waits.
An otn reset alone keeps the value last written. Release 1.0 reset
COL_ENABLE to 1 and offered the first frame without step 4.

2.7 Port timing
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

Every data port has a register next to its pin. An input reaches its
register through an HB4xp67 delay cell, which gives the input its hold time,
and at most two further buffers. An output is driven by an inverter, because
the scan flop has an inverting output only, and on 39 column and stream
ports by a buffer as well. The exceptions are s_axil_bready and
s_axil_rready, which pass one gate (*RXDF interface and behaviour*, section
8.1). In run release-1.0, 32 AXI4-Lite inputs reach no cell, because no
register stores their bits: s_axil_araddr[1:0], s_axil_awaddr[1:0],
s_axil_wdata[31:7] and s_axil_wstrb[3:1].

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

The power of run release-1.0 was computed on the testbench's sustained
workload. That run carries three OTUC4 frames (I = 240, S = P = 4) at about
523 Gb/s of information, with two OTUC3 frames (I = 120, S = P = 2) between
them. All three clocks run at their sign-off periods. Its activity was taken
from the final netlist simulated without delays, over the whole 6,192 ns of
the run including reset and start-up. Power was computed at TT (0.7 V) with
extracted parasitics, and is listed below.

==========================  ==========
Group                       Power (mW)
==========================  ==========
register files (10)         59.5
sequential cells            11.9
combinational cells         12.9
clock network               7.9
total                       92.2
leakage, within the above   1.4
==========================  ==========

These figures are estimates. The register files' Liberty is typical only and
gives their whole power, 5.96 to 5.99 mW for each 128x64 bank and 5.85 mW for
each 64x64 queue macro. Glitch power is not counted. Power at SS and FF was
not computed, nor was leakage at 100 C.

3.3 Static IR drop
------------------

The requirements limit the static drop to 2% per rail, and the drops of the
block and of the top add. Sign-off of run release-1.0 computed the block's
own drop at the power of section 3.2 and 0.7 V, with each net held at the
supply over the whole length of its 11 M8 straps. The drop and what it
leaves for the top are given below.

====  =========  ============  ========================  ======================
Rail  Drop (mV)  Drop (%)      Worst point               Left for the top
====  =========  ============  ========================  ======================
VDD   9.80       1.40          bank 1, (185.7, 19.1) um  0.60% (4.2 mV at 0.7 V)
VSS   9.34       1.33          bank 1, (185.7, 18.7) um  0.67% (4.7 mV at 0.7 V)
====  =========  ============  ========================  ======================

The top's grid must keep its own drop at every point of the block's M8
straps within the share above, while it carries about 132 mA into the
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
scan ports have the 4 ns budget of section 2.7 against the clock of their
chain. In run release-1.0 the worst shift-mode paths had +721.3 ps of setup
at SS, on the bound of the configuration word from clk_cfg to clk_otn, and
+9.7 ps of hold at FF.

4.2 Chains
----------

Every flip-flop except the 126 synchronizer flops is on one of 16 chains,
and each chain stays within one clock domain, so no lockup latch is needed.
Chain i runs from scan_in[i] to scan_out[i]. The chains are stitched by
location after placement and ordered again once the clock trees are built
(*RXDF clock trees*, section 5). The ASAP7 scan flop has an inverting output
only, and every chain holds an even number of other inverters, so a chain of
odd length inverts the shifted data. The chains of the layout of run
release-1.0 are listed below.

==========  =======  ======  ================
Chains      Clock    Length  Data at scan_out
==========  =======  ======  ================
0           clk_cfg  198     as shifted in
1 to 7      clk_dsp  698     as shifted in
8           clk_dsp  694     as shifted in
9 to 14     clk_otn  719     inverted
15          clk_otn  715     inverted
==========  =======  ======  ================

The flow writes the final order of the flops of every chain in
scan_chains.tsv beside its final database. ``make check-scan`` shifts a
pattern through every chain of the final netlist in the simulator, and all 16
chains shifted as expected on the layout of run release-1.0. No test
patterns have been generated, so the fault coverage is not known, and the
capture cycle with test_mode at 1 has not been timed as a mode of its own.

5. Hand-off views
=================

``make views`` writes the views of release 1.1 from the final database of
the ECO layout into the folder ``views/eco`` of the build, and ``make views
LAYOUT=base`` those of release 1.0 into ``views/base``. Both sets have the
same files and pins, and release 1.1's differ from 1.0's only in the four
nets that the ECO routed again. Each timing model is written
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
from each scan output back to its scan input, and must agree with the final
order that the flow wrote. A chain inverts when it holds an odd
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
  load, so both are pessimistic (late by 113.2 ps at SS).
- The area attribute of the cell (10,895 um2) is not the outline, which the
  LEF gives.

Timed at the top from the mean clock arrival of section 2.2, the input slacks
at the budgets come out 8.6 to 20.6 ps larger than in the block's own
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

The read-back of the views of run release-1.0 is summarized below. Run
release-1.1 read back the views of both releases and gave the same figures
for each. Every port of the top also met its budget at both corners, and the
bad case failed on 43 items.

======  ===============  ==================  ========================
Corner  Figures matched  Largest difference  Port
======  ===============  ==================  ========================
SS      40 of 40         2.9 ps              s_axil_rready, setup
FF      40 of 40         1.6 ps              s_axil_arready, c2q early
======  ===============  ==================  ========================

The GDS, the netlist and the shift-mode SDC were not read back, and the arcs
of the scan, reset and test ports were not compared. The models rest on the
layout tool's extraction. Timed with the parasitics of sign-off's extraction
instead, the block's figures at the compared ports moved by up to 5.7 ps
(col_req hold at SS). Figures that rest on the register files' typical-only
Liberty are estimates.

6. Release 2.0, the 1.25 GHz grade
==================================

Release 2.0 is the 1.25 GHz speed grade of the block (*RXDF design plan*,
section 13). It has release 1.1's function, synthesized again for clk_dsp at
800 ps and laid out again in release 1.0's die. Its figures come from run
grade-c, the kept layout of the grade (*Run record: the 1.25 GHz grade*),
with the whole sign-off of signoff/rxdf_1g25.toml on that layout, and from
the project's own checks and views on it. That sign-off passed.

The grade is a drop-in for release 1.0. The die, the core, the position,
layer and order of every pin and the supply pins of sections 1 and 3.1 are
unchanged. Sign-off compared the ports, pins, pin order and outline of
grade-c with release 1.0's final layout and found no change, and the signal
wires again lie on M2 to M7 only. The resets of section 2.5, the bring-up
order of release 1.1 in section 2.6 and the test mode of section 4.1 also
apply as they stand. The sections below give what differs.

6.1 Clocks
----------

clk_dsp and clk_cfg run faster and come from the same PLL as before, still
1:2 and edge-aligned. clk_otn, the uncertainties and the 10 ns clocks of
mode shift are those of section 2.1. The clocks of the grade are given below.

=======  =========  ==========  =================
Clock    Frequency  Period      Setup uncertainty
=======  =========  ==========  =================
clk_dsp  1.25 GHz   800 ps      25 ps
clk_otn  1.0 GHz    1000 ps     30 ps
clk_cfg  625 MHz    1600 ps     40 ps
=======  =========  ==========  =================

The hold uncertainty stays 8 ps. The supported clock ratio is unchanged, so
clk_otn must stay between 0.6 and 16 times the frequency of clk_dsp. With
clk_dsp at 1.25 GHz, clk_otn must therefore run at 750 MHz or faster. The
testbench ran the grade at both ends of the range, once with clk_dsp at 16 ns
and clk_otn at 1 ns, and once with clk_dsp at 0.8 ns and clk_otn at
1.3333 ns (*RXDF verification*, section 4).

6.2 Clock latency
-----------------

The clock report (``make check-clocks VARIANT=1g25``) of the layout of run
grade-c measures each tree at SS as section 2.2 describes. Its figures are
given below.

=======  =====  =========  ==============  =========
Clock    Sinks  Mean (ps)  Insertion (ps)  Skew (ps)
=======  =====  =========  ==============  =========
clk_dsp  5634   225.1      235.5           21.3
clk_otn  5102   259.3      271.2           28.6
clk_cfg  207    225.8      228.8           6.0
=======  =====  =========  ==============  =========

The write clocks of the ten register files keep their offset of -40 ps in
clk_dsp, which was realized at -31.3 to -34.6 ps. No other pin carries an
offset, and no port register does.

Sign-off of run grade-c measures the arrival at every register from the
clock pin, at each corner and with its own extraction. For each clock and
corner it reports the port register that lies farthest from the mean over
all registers of the clock, and that mean, which is the reference of the
budgets. The minimum, mean and maximum over the port registers alone are not
reported. The figures of mode func are listed below, and mode shift gives
the same means. No port register lies more than 6.8 ps from the mean. The
means are 16 to 18 ps lower than those of the clock report, which takes the
late arrival.

=======  ======  ==============  ======================  ==============  ==================
Clock    Corner  Port registers  Farthest register (ps)  From mean (ps)  All registers (ps)
=======  ======  ==============  ======================  ==============  ==================
clk_dsp  SS      516             200.2                   -6.8            206.9
clk_dsp  TT      516             152.5                   -6.4            158.9
clk_dsp  FF      516             127.0                   -6.4            133.4
clk_otn  SS      520             238.0                   -5.1            243.1
clk_otn  TT      520             187.5                   -2.9            190.4
clk_otn  FF      520             167.4                   +4.4            163.0
clk_cfg  SS      72              207.1                   -2.3            209.4
clk_cfg  TT      72              158.6                   +1.2            157.4
clk_cfg  FF      72              131.3                   +2.3            129.0
=======  ======  ==============  ======================  ==============  ==================

6.3 Matching the decoder's tree
-------------------------------

The top balances its clk_dsp tree as section 2.3 describes, with the
all-register mean of the grade in place of release 1.0's. The block's clk_dsp
pin is therefore a sink with an insertion delay of 206.9 ps at SS and 133.4
ps at FF (run grade-c), against 202.8 and 131.1 ps for release 1.0. A top
that keeps release 1.0's balance loses the difference, 4.1 ps at SS and 2.3
ps at FF, from the stream budget in one direction. The framer is balanced in
the same way to 243.1 and 163.0 ps on clk_otn, and the control fabric to
209.4 and 129.0 ps on clk_cfg.

6.4 clk_cfg against clk_dsp
---------------------------

Inside the block clk_cfg is balanced to clk_dsp, at 209.4 against 206.9 ps
mean at SS (run grade-c). ``make cfg-window VARIANT=1g25`` timed the final
layout of grade-c at SS and at FF as section 2.4 describes, and its results
are given below.

=======  =======  =====  ======  =========  =================================
From     To       Check  Corner  Slack      Endpoint
=======  =======  =====  ======  =========  =================================
clk_cfg  clk_dsp  setup  SS      +193.5 ps  u_compactor.u_fill_map.group_q[5]
clk_cfg  clk_dsp  setup  FF      +454.9 ps  u_compactor.u_fill_map.group_q[5]
clk_cfg  clk_dsp  hold   SS      +78.6 ps   u_dsp_events.irq_status_q[2]
clk_cfg  clk_dsp  hold   FF      +23.8 ps   u_dsp_events.irq_status_q[2]
clk_dsp  clk_cfg  setup  SS      +396.3 ps  u_regfile.rdata_q[13]
clk_dsp  clk_cfg  setup  FF      +564.1 ps  u_regfile.rdata_q[0]
clk_dsp  clk_cfg  hold   SS      +78.3 ps   u_regfile.rdata_q[29]
clk_dsp  clk_cfg  hold   FF      +34.6 ps   u_regfile.rdata_q[29]
=======  =======  =====  ======  =========  =================================

The window is 78.6 ps early to 78.3 ps late at SS, and 23.8 ps early to
34.6 ps late at FF, where hold binds in both directions. The window that
binds is the intersection over the corners. The rising edge of clk_cfg at
its pin must therefore lie between 23 ps before and 34 ps after that of
clk_dsp at its pin, at every corner. Note that the late limit is 4 ps
tighter than release 1.0's. The window comes on top of the uncertainties of
section 6.1, and it was measured in mode func only.

The same sessions gave +49.0 ps as the worst setup slack of all paths at SS
and +9.9 ps as the worst hold slack at FF, against +58.0 and +9.8 ps in
sign-off. The window of the grade was not timed with the parasitics of
sign-off's extraction, so it rests on the parasitics of the views only. On
release 1.0 that extraction moved the edges of the window at FF by 1.4 and
0.3 ps.

6.5 Port timing
---------------

The port budgets are absolute and stay as section 2.7 gives them, with 355
ps on the decoder stream, 450 ps on the column port, 890 ps on AXI4-Lite and
irq, and 4 ns on the scan ports in mode shift. The drivers, loads and
registers next to the pins are also unchanged, and the same 32 AXI4-Lite
inputs reach no cell. Inside the block the stream keeps 445 ps of the clk_dsp
period instead of 533.8 ps, AXI4-Lite keeps 710 ps of the clk_cfg period
instead of 887.6 ps, and the column port keeps 550 ps.

The read-back of the views (``make check-views VARIANT=1g25``) times the
block flat from the final database of grade-c with the budgets of the SDC
view. The worst port slack of the block against the budgets is given below
for each interface, in ps.

==================  ======  ===========  ============  ==========  ===========
Interface           Corner  Input setup  Output setup  Input hold  Output hold
==================  ======  ===========  ============  ==========  ===========
decoder stream      SS      +194.8       +234.5        +43.6       +119.6
decoder stream      FF      +303.4       +310.7        +17.0       +59.5
column port         SS      +331.1       +295.1        +65.6       +47.2
column port         FF      +426.1       +400.3        +20.9       +21.9
AXI4-Lite and irq   SS      +501.9       +486.2        +38.4       +84.4
AXI4-Lite and irq   FF      +585.5       +580.5        +9.9        +47.0
==================  ======  ===========  ============  ==========  ===========

Every interface meets its budgets at both corners. The least margin is the
input hold of AXI4-Lite at FF.

6.6 Power and IR drop
---------------------

Sign-off of run grade-c computed the power on the testbench's sustained
workload as section 3.2 describes, with all three clocks at the grade's
periods. The run lasts 5,739 ns including reset and start-up. Power was
computed at TT (0.7 V) with extracted parasitics, and is listed below beside
that of release 1.0.

==========================  ===========  ===========
Group                       Release 2.0  Release 1.0
                            (mW)         (mW)
==========================  ===========  ===========
register files (10)         62.9         59.5
sequential cells            12.9         11.9
combinational cells         13.8         12.9
clock network               8.7          7.9
total                       98.3         92.2
leakage, within the above   1.4          1.4
==========================  ===========  ===========

Of the total, 81.3 mW is internal and 15.6 mW switching power. The grade
draws 6.1 mW more than release 1.0, so about 140 mA flows into the block at
0.7 V instead of about 132 mA.

The same sign-off computed the block's own static drop at that power and
0.7 V, with each net held at the supply along its 11 M8 straps, as section
3.3 describes. The drop and what it leaves for the top, of the 2% (14 mV)
that the specification allows, are given below.

====  =========  ========  ========================  ======================
Rail  Drop (mV)  Drop (%)  Worst point               Left for the top
====  =========  ========  ========================  ======================
VDD   10.36      1.48      bank 1, (185.7, 19.1) um  0.52% (3.6 mV at 0.7 V)
VSS   9.88       1.41      bank 1, (185.7, 18.7) um  0.59% (4.1 mV at 0.7 V)
====  =========  ========  ========================  ======================

The worst points are those of release 1.0, whose drop was 9.80 mV (1.40%) on
VDD and 9.34 mV (1.33%) on VSS. The top's share on VDD therefore shrinks from
4.2 to 3.6 mV, and the rules of section 3.3 for the top's grid apply with
the shares above.

These power and drop figures are estimates. They rest on the register files'
typical-only Liberty and were computed at TT only, not at SS or FF. Glitch
power is not counted.

6.7 Test and views
------------------

In mode shift the worst setup at SS is +616.8 ps, again on the bound of the
configuration word from clk_cfg to clk_otn, which follows the clk_dsp period
down to 800 ps. The worst hold at FF is +11.0 ps (run grade-c).

The chains of grade-c are those of section 4.2, with the same clocks,
lengths and data at scan_out, as the floorplan check and the chain map of
the views report. Every flip-flop except the 126 synchronizer flops is on a
chain. ``make check-scan VARIANT=1g25`` shifted a pattern through every chain
of the final netlist of grade-c in the simulator, and all 16 chains shifted
as expected. No test patterns were generated for the grade.

``make views VARIANT=1g25`` writes the views of release 2.0 from the final
database of grade-c into the folder ``1g25/views/1g25`` of the build, with
the files of section 5.1. Their constraints and timing models carry the
grade's periods, and the models are used at the top as section 5.3 describes.
The late arc of s_axil_awready is pessimistic by 110.3 ps at SS, and the area
attribute of the cell is 10,897 um2.

``make check-views check-views-bad VARIANT=1g25`` read the views of grade-c
back as section 5.4 describes. The results are summarized below. Every port
of the top met its budget at both corners, and the bad case failed on 42
items.

======  ===============  ==================  =========================
Corner  Figures matched  Largest difference  Port
======  ===============  ==================  =========================
SS      40 of 40         2.5 ps              s_axil_rready, setup
FF      40 of 40         1.2 ps              s_axil_arready, c2q early
======  ===============  ==================  =========================

As in release 1.0, the GDS, the netlist and the shift-mode SDC were not read
back, and the models rest on the layout tool's extraction. They were not
timed with the parasitics of sign-off's extraction for the grade.

``make check-lef VARIANT=1g25`` compares the grade's LEF with release 1.0's,
which ``make views LAYOUT=base`` must have written first. The macro name,
the size, every pin's direction, layers and shapes, and the pin order must
be equal. In run release-2.0 it found the same name and size (291.06 by
72.765 um), all 1,185 pins with the same shapes, and the same pin order,
and ``make check-lef-bad`` failed on a LEF with one pin moved by 72 nm, as
it must.

7. Release 2.1, the grade at lower power
========================================

Release 2.1 is release 2.0 with its power recovered (*RXDF design plan*,
section 14). Its function, clocks, port budgets, die, pins and pin order are
release 2.0's, so sections 6.1, 6.5 and 6.7 apply as they stand, and the
block is a drop-in for releases 1.0 to 2.0. Its figures come from run
power-b, the kept layout (*Run record: release 2.1 power recovery*), with
the whole sign-off of signoff/rxdf_1g25lp.toml on that layout, and from the
project's own checks and views on it.

7.1 What the chip sees change
-----------------------------

No pin, port budget or port timing changes. Sign-off compared the ports,
pins, pin order and outline with release 1.0's final layout and found no
change, and ``make check-lef VARIANT=1g25lp`` found release 1.0's name,
size, pins and pin order in the LEF. Inside the block each register file
port is clocked only in the cycles in which its enable is high, through a
clock gate next to its clock pin. In mode shift, scan_en opens every gate,
so the register files are clocked in every shift cycle as in release 2.0.
The chains, their lengths and their order are those of release 2.0's
scripts, rebuilt on the new trees.

The clock trees are built of LVT cells and are slower. The top balances its
trees against the block's means as section 2.3 describes, with the figures
below.

7.2 Clock latency
-----------------

The clock report (``make check-clocks VARIANT=1g25lp``) of run power-b
measures each tree at SS as section 2.2 describes. Its figures are given
below.

=======  =====  =========  ==============  =========
Clock    Sinks  Mean (ps)  Insertion (ps)  Skew (ps)
=======  =====  =========  ==============  =========
clk_dsp  5634   282.9      296.3           28.2
clk_otn  5102   299.5      311.3           32.5
clk_cfg  207    276.0      278.2           3.7
=======  =====  =========  ==============  =========

The write clocks of the ten register files keep their offset of -40 ps in
clk_dsp, realized at -39.8 to -41.3 ps at the register file pins, behind
their gates. Sign-off's mean arrival over all registers, which the budgets
count from, is given below for mode func (mode shift gives the same).

=======  ==========  ==========  ==========
Clock    SS (ps)     TT (ps)     FF (ps)
=======  ==========  ==========  ==========
clk_dsp  258.4       192.2       155.6
clk_otn  276.2       208.6       171.1
clk_cfg  256.2       189.2       151.7
=======  ==========  ==========  ==========

Against release 2.0 the block's clk_dsp pin is a sink that is 51.5 ps later
at SS and 22.2 ps later at FF, clk_otn 33.1 and 8.1 ps later, and clk_cfg
46.8 and 22.7 ps later. A top that keeps release 2.0's balance loses these
differences from the port budgets in one direction, so it must be balanced
again to the figures above.

7.3 clk_cfg against clk_dsp
---------------------------

Inside the block clk_cfg is balanced to clk_dsp again, at 256.2 against
258.4 ps mean at SS (run power-b). ``make cfg-window VARIANT=1g25lp`` timed
the final layout of power-b at SS and FF as section 2.4 describes, and its
results are given below.

=======  =======  =====  ======  =========  ==================================
From     To       Check  Corner  Slack      Endpoint
=======  =======  =====  ======  =========  ==================================
clk_cfg  clk_dsp  setup  SS      +136.3 ps  u_compactor.u_tracker.runs_last_q[0]
clk_cfg  clk_dsp  setup  FF      +423.8 ps  u_compactor.u_tracker.runs_last_q[0]
clk_cfg  clk_dsp  hold   SS      +61.9 ps   u_dsp_events.w1c_seen_q
clk_cfg  clk_dsp  hold   FF      +26.7 ps   u_dsp_events.w1c_seen_q
clk_dsp  clk_cfg  setup  SS      +331.8 ps  u_regfile.rdata_q[0]
clk_dsp  clk_cfg  setup  FF      +526.2 ps  u_regfile.rdata_q[0]
clk_dsp  clk_cfg  hold   SS      +73.9 ps   u_regfile.rdata_q[29]
clk_dsp  clk_cfg  hold   FF      +32.2 ps   u_regfile.rdata_q[29]
=======  =======  =====  ======  =========  ==================================

The rising edge of clk_cfg at its pin must therefore lie between 26 ps
before and 32 ps after that of clk_dsp at its pin, at every corner, against
23 ps before and 34 ps after for release 2.0. As for release 2.0, the window
rests on the parasitics of the views only.

7.4 Power
---------

Sign-off of run power-b computed the power on release 2.0's workload as
section 6.6 describes, at TT with extracted parasitics. The project's power
census (``make power-census``) gives the same activity at SS and FF and the
leakage at SS, 100 C. The figures are listed below beside release 2.0's.

=========================  ============  ============
Figure                     Release 2.1   Release 2.0
=========================  ============  ============
TT, total (sign-off)       66.9 mW       98.3 mW
TT, register files         34.7 mW       62.9 mW
TT, standard cells         32.2 mW       35.4 mW
SS, total                  61.8 mW       93.7 mW
FF, total                  76.6 mW       109.3 mW
SS, leakage (100 C)        1.95 mW       2.37 mW
SS, leakage of the cells   0.66 mW       1.08 mW
=========================  ============  ============

The block thus draws about 96 mA at 0.7 V instead of about 140 mA. The
register files' share rests on their typical-only Liberty at every corner.
That Liberty charges its clock energy whatever the port's enable, so the
gates take 28.25 mW off the register files in this model. A real memory
gates part of its clock power inside, so the saving in silicon may be
smaller. On the workload the bank write enables are high 60.0% of the time
and the read enables 75.0%, while the run's start and drain idle the banks.
At the OTUC4 line rate they would be high about 66% and 82%, and the banks
would draw about 3.2 mW more than on the workload.

7.5 Static IR drop
------------------

Sign-off of run power-b computed the block's static drop at that power as
section 3.3 describes. The drop and what it leaves for the top are given
below.

====  =========  ========  ========================  ======================
Rail  Drop (mV)  Drop (%)  Worst point               Left for the top
====  =========  ========  ========================  ======================
VDD   7.05       1.01      bank 1, (185.7, 19.1) um  0.99% (6.9 mV at 0.7 V)
VSS   6.72       0.96      bank 1, (185.7, 18.7) um  1.04% (7.3 mV at 0.7 V)
====  =========  ========  ========================  ======================

The worst points are release 2.0's. The drop falls with the register files'
power, so the top's share on VDD grows from 3.6 to 6.9 mV. The figures are
estimates on the register files' typical-only Liberty at TT.

7.6 Views
---------

``make views VARIANT=1g25lp`` writes the views of release 2.1 into the
folder ``1g25lp/views/1g25lp`` of the build, with the files of section 5.1.
``make check-views check-views-bad VARIANT=1g25lp`` read them back as
section 5.4 describes. All 40 figures matched at SS (largest difference
2.9 ps, s_axil_rready setup) and at FF (1.1 ps, s_axil_rready setup), and
the bad case failed on 44 items. The GDS, the netlist and the shift-mode SDC
were not read back, as in release 2.0.

8. Release 3.0, the narrow die
==============================

Release 3.0 is release 2.1 in a shorter die for the narrower DSP slice
(*RXDF design plan*, section 15). Its function, clocks, port budgets and
power limits are release 2.1's, so sections 6.1, 6.5 and 6.7 apply as they
stand, and its ports and their order along each edge are release 1.0's. Its
figures come from the kept layout (run narrow-f, *Run record: release 3.0,
the narrow die*), which run release-3.0 built again from a clean checkout
and signed off.

8.1 Outline and pins
--------------------

The die is 247.32 by 72.765 um (17,996 um2), with the core at (2.16, 2.16)
to (245.16, 70.47) um. The block abuts the decoder on the south edge and
the framer on the north edge as before, over a long edge 43.74 um shorter.
Each pin keeps its name, layer and edge, and the pins of each edge keep
release 1.0's order. They are spaced afresh along the shorter edges, as the
table gives.

+----------------+------+-------+-------+------------------------+----------+
| Interface      | Edge | Layer | Pins  | Span                   | Pitch    |
+================+======+=======+=======+========================+==========+
| s_axis_*       | S    | M5    | 516   | x = 26.508 to 90.492   | 0.124 um |
+----------------+------+-------+-------+------------------------+----------+
| col_*          | N    | M5    | 520   | x = 135.900 to 245.052 | 0.210 um |
+----------------+------+-------+-------+------------------------+----------+
| scan_*,        | W    | M4    | 34    | y = 2.460 to 22.332    | 0.602 um |
| test_mode      |      |       |       |                        |          |
+----------------+------+-------+-------+------------------------+----------+
| clk_*, rst_*   | W    | M4    | 6     | y = 30.348 to 38.892   | 1.709 um |
+----------------+------+-------+-------+------------------------+----------+
| s_axil_*, irq  | W    | M4    | 107   | y = 43.260 to 70.332   | 0.255 um |
+----------------+------+-------+-------+------------------------+----------+

Positions are pin centres. The LEF of the views gives every shape. Sign-off
compared the ports and the pin order with release 1.0's final layout, and
``make check-lef VARIANT=1g25n`` found release 1.0's names, layers, edges
and order in the LEF, with the size and the positions new by design. The
chip's floorplan must move the decoder's and the framer's pins to match,
since the column pins now end 43.74 um further west on a shorter edge.

8.2 Clocks
----------

The clock report (``make check-clocks VARIANT=1g25n``) measures each tree
at SS as section 2.2 describes. Its figures are given below.

=======  =====  =========  ==============  =========
Clock    Sinks  Mean (ps)  Insertion (ps)  Skew (ps)
=======  =====  =========  ==============  =========
clk_dsp  5694   238.4      248.5           26.2
clk_otn  5154   272.1      285.8           34.3
clk_cfg  211    240.3      242.5           4.0
=======  =====  =========  ==============  =========

The sinks include the 116 spare flops. The write clocks of the ten register
files keep their offset of -40 ps, realized at -43.4 to -45.9 ps.
Sign-off's mean arrival over all registers, which the budgets count from,
is given below for mode func.

=======  ==========  ==========  ==========
Clock    SS (ps)     TT (ps)     FF (ps)
=======  ==========  ==========  ==========
clk_dsp  216.5       158.0       125.6
clk_otn  254.7       192.5       158.0
clk_cfg  224.1       165.1       132.2
=======  ==========  ==========  ==========

Against release 2.1 the block's clk_dsp pin is a sink that is 41.9 ps
earlier at SS and 30.0 ps earlier at FF, clk_otn 21.5 and 13.1 ps earlier,
and clk_cfg 32.1 and 19.5 ps earlier. A top that keeps release 2.1's balance
gains these differences in the port budgets in one direction and loses them
in the other, so it must be balanced again to the figures above.

Inside the block clk_cfg is balanced to clk_dsp again, at 224.1 against
216.5 ps mean at SS. ``make cfg-window VARIANT=1g25n`` timed the final
layout as section 2.4 describes. At FF the worst paths leave +22.9 ps of
hold from clk_cfg to clk_dsp (u_dsp_events.clear_seen_q) and +37.7 ps from
clk_dsp to clk_cfg (u_regfile.rdata_q[21]), and at SS +54.6 and +93.5 ps,
with setup of at least +128.2 ps. The rising edge of clk_cfg at its pin
must therefore lie between 22.9 ps before and 37.7 ps after that of clk_dsp
at its pin, at every corner, against 26.7 ps before and 32.2 ps after for
release 2.1.

8.3 Power and IR drop
---------------------

Sign-off computed the power on release 2.0's workload as section 6.6
describes, at TT with extracted parasitics, and the project's power census
gives the same activity at SS and FF. The figures are listed below beside
release 2.1's.

=========================  ============  ============
Figure                     Release 3.0   Release 2.1
=========================  ============  ============
TT, total (sign-off)       66.5 mW       66.9 mW
TT, register files         34.7 mW       34.7 mW
TT, standard cells         31.8 mW       32.2 mW
TT, of them spare cells    0.16 mW       -
SS, total                  61.5 mW       61.8 mW
FF, total                  76.1 mW       76.6 mW
SS, leakage (100 C)        1.96 mW       1.95 mW
=========================  ============  ============

Sign-off's static drop at that power, with each rail held at the supply
along its 11 M8 pin shapes as section 3.3 describes, is given below. The
M8 straps run along the long axis, so the shorter die keeps their number.

====  =========  ========  ========================  ======================
Rail  Drop (mV)  Drop (%)  Worst point               Left for the top
====  =========  ========  ========================  ======================
VDD   7.49       1.07      bank 4, (189.5, 19.1) um  0.93% (6.5 mV at 0.7 V)
VSS   7.31       1.04      bank 4, (189.5, 18.7) um  0.96% (6.7 mV at 0.7 V)
====  =========  ========  ========================  ======================

The figures are estimates on the register files' typical-only Liberty at
TT. They come from the layout of run narrow-f, which run release-3.0 built
again byte for byte.

8.4 Spare cells
---------------

The block carries 870 spare cells of 105.7 um2, 1.27% of its standard-cell
area, in 29 clusters on a 24 by 23 um grid, so that every point of every
row lies within 25 um (x plus y) of a cluster. Clusters whose grid point
falls on a macro stand in the middle of the nearest pin channel. Each
cluster holds the cells below, all LVT, in four rows of about 3.5 um.

=========  =====  ===================================================
Cell       Count  Connection
=========  =====  ===================================================
INVx2      4      A tied low, Y open
BUFx2      4      A tied low, Y open
NAND2x1    4      A and B tied low, Y open
NOR2x1     4      A and B tied low, Y open
AO21x1     2      inputs tied low, Y open
AO22x1     2      inputs tied low, Y open
XOR2x1     2      A and B tied low, Y open
SDFHx1     4      D, SI and SE tied low, CLK on the nearest ungated
                  register's clock net, QN open
TIELOx1    4      one per row, drives that row's tied inputs
=========  =====  ===================================================

Every instance is named ``spare_cNN_`` followed by its type and number (for
example spare_c07_nand2), and every one is fixed. The spare flops are
clocked, so they are timed, take part in the trees' balance and hold a
known value from the first clock edge. They are on no scan chain. Like every
register of the block they have no reset.

A metal-only change finds its cells with ``make spare-cells VARIANT=1g25n
SPARE_POINT="X Y"``, which lists the spares by type and cluster and gives
the nearest unused spare of each type to the point (x plus y distance). To
use a spare, its inputs are taken off the tie net and wired to the new
logic, and its output is wired to its loads. A 2:1 multiplexer is one AO22x1
with one INVx2 on the select, since the kit has no multiplexer cell. A new
register uses a spare flop as it stands in its domain, or moves its clock
pin to a leaf net of another domain. A reset is brought through a spare
NOR2x1 or AO21x1 into D, since the block's resets are synchronous. A flop
can be linked into its neighbours' scan chain on metal. The change is then
signed off as an ECO with its own configuration and a [frozen] table that
keeps the base layers.

8.5 Views
---------

``make views VARIANT=1g25n`` writes the views of release 3.0 into the
folder ``1g25n/views/1g25n`` of the build, with the files of section 5.1.
The scan chain map leaves the spare flops out. ``make check-views
check-views-bad VARIANT=1g25n`` read them back as section 5.4 describes.
All 40 figures matched at SS (largest difference 3.4 ps, s_axil_rready
setup) and at FF (2.1 ps, s_axil_arready clock to output), and the bad
case failed on 42 items. ``make check-lef VARIANT=1g25n`` compares the LEF
with release 1.0's by names, layers, edges and the order along each edge,
and notes the new size and the 1,038 moved pins. Its bad case, two stream
pins swapped, fails. These views were built in a checkout of commit
361c436, from a layout identical to run release-3.0's (the same final DEF),
because the views script of the release's commit stopped on the spare
flops' tied scan inputs.

9. Release 3.1, the interrupt output enable
===========================================

Release 3.1 is release 3.0 with one new control bit, CTRL[2]
IRQ_OUT_ENABLE, made as a metal-only ECO with release 3.0's spare cells
(*RXDF release 3.1 ECO*). The die, pins, placement, clock trees, power grid
and base layers are release 3.0's, so sections 8.1 to 8.3 and 8.5 apply as
they stand, and the views' LEF is release 3.0's.

9.1 What the chip sees change
-----------------------------

irq is 1 while IRQ_OUT_ENABLE is 1 and an enabled IRQ_STATUS bit is set.
IRQ_OUT_ENABLE resets to 1 with rst_cfg_n, so a block that software does
not touch behaves as release 3.0. Writing 0 silences one slice's irq line
while its sticky bits go on being set, and writing 1 raises irq again one
clk_cfg edge after the write completes if an enabled bit is pending
(*RXDF interface and behaviour*, section 8.4). Software written for release
3.0 must set bit 2 in every CTRL write, since a write of 0x1 or 0x3
silences irq on release 3.1. Bring-up does not change: the order of
section 2.6 holds step for step, and only the value written in its step 4
carries bit 2.

irq keeps its port budget and driver, since it still leaves the same
register through the same buffer. The new logic ends in clk_cfg, and the
worst new setup path, a clk_dsp counter read into rdata_q[2], has +387 ps
at SS.

9.2 Scan
--------

The new register is a spare flop linked into chain 0 in front of ctrl_q[1].
Chain 0 therefore holds 199 registers and, being of odd length, now inverts
the shifted data. The other chains are release 3.0's. The chain map of the
views (rxdf_scan_chains.tsv) lists the register as spare_c19_flop0, its
place in the layout, and a tester reads its value there.

===========  =======  ======  ================
Chains       Clock    Length  Data at scan_out
===========  =======  ======  ================
0            clk_cfg  199     inverted
1 to 15      as 3.0   as 3.0  as release 3.0
===========  =======  ======  ================

9.3 Spare cells left
--------------------

The ECO used six spares of cluster c19 (one flop, one AO22, one NAND2, one
NOR2, one inverter and one AO21). The block keeps 748 unused spares in 29
clusters, with 115 flops, and c19 keeps 20. ``make spare-cells
VARIANT=1g25n LAYOUT=1g25n_eco SPARE_POINT="X Y"`` lists the used ones and
gives only unused ones for the next change.
