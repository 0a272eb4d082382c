.. ----------------------------------------------------------------------------
.. plan.rst : specification of RXDF with its floorplan and clocking
.. ----------------------------------------------------------------------------

=====================
RXDF design plan
=====================

1. Design
=========

RXDF is the receive deframer of one slice of a 1.6 Tb/s coherent receiver
DSP. It sits between the soft-decision FEC decoder and the OTN framer, takes
decoded frames of 200G to 400G (OTUC2 to OTUC4) on a 512-bit AXI4-Stream at
1.125 GHz, strips the shortened and pad positions at bit granularity, packs
the information bits into 512-bit words, carries them across to the framer's
1.0 GHz clock in an elastic buffer, and hands each frame to the framer
byte-interleaved on a 512-bit column port. The rate may change at any frame
boundary. Registers are on 32-bit AXI4-Lite.

The behaviour at the ports and registers is specified in *RXDF interface and
behaviour*. This plan gives the structure, the floorplan, the clocking and the
budgets behind it. The block is implemented flat as one level, ``rxdf``, in
ASAP7. At about 51,000 placed cells and ten macros, one level keeps the 1 GHz
paths from the buffer to the rebuilder and the fill loop free of partition
budgets, and lets each clock tree be balanced and offset as one. Flat timing
across a hierarchy therefore does not apply.

2. Clocks, resets and modes
===========================

The block has three clocks, each on its own west-edge pin.

+---------+-----------+------------+---------------------------+------------------------------------------+
| Clock   | Frequency | SDC period | Source                    | Logic                                    |
+=========+===========+============+===========================+==========================================+
| clk_dsp | 1.125 GHz | 888.8 ps   | DSP PLL, shared with the  | input slice, tracker, fill map, removal  |
|         |           |            | decoder                   | stages, merge, buffer and queue write,   |
|         |           |            |                           | event counters                           |
+---------+-----------+------------+---------------------------+------------------------------------------+
| clk_otn | 1.0 GHz   | 1000 ps    | framer, asynchronous      | buffer and queue read, fill loop,        |
|         |           |            |                           | rebuilder, column output                 |
+---------+-----------+------------+---------------------------+------------------------------------------+
| clk_cfg | 562.5 MHz | 1777.6 ps  | DSP PLL, 1:2 and          | AXI4-Lite slave and register file        |
|         |           |            | edge-aligned with clk_dsp |                                          |
+---------+-----------+------------+---------------------------+------------------------------------------+

Paths between clk_cfg and clk_dsp are timed as synchronous paths of one
clk_dsp period. Paths between clk_otn and the other two clocks cross only
through the schemes of section 6. Each domain has its own active-low reset
pin, sampled by a synchronizer in its domain, and a synchronous reset inside,
because no ASAP7 scan flop has an asynchronous reset.

There are two timing modes. Mode ``func`` runs the clocks above with scan_en
and test_mode at 0. Mode ``shift`` runs all three clocks at 10 ns with scan_en
and test_mode at 1. Setup is closed at SS (0.63 V, 100 C), hold at SS and FF,
in both modes. The flow itself times one SDC with scan_en and test_mode free,
so that the functional and the shift paths through the clock gates are both
timed and repaired.

3. Units and pipeline
=====================

The data flow is one pipeline in clk_dsp, the elastic buffer, and one
pipeline in clk_otn. The units are listed below with the size estimated for
each before the RTL, at K = 4, and the synthesized cells that each holds in
the final layout of run release-1.0, at K = 2. The register file's count
includes the dsp event counters (u_dsp_events) and the otn status transfer
(u_otn_status). The flush controls, the reset synchronizers and 74 cells
shared between units, 181 cells in all, are not listed.

+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| Unit               | Domain | Function                                                    | Estimate   | Layout          |
|                    |        |                                                             | (K = 4)    | (K = 2)         |
+====================+========+=============================================================+============+=================+
| input slice        | dsp    | port registers and skid register, pass window shift         | 1,600      | 3,576           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| descriptor tracker | dsp    | descriptor ranges, double buffer, information count, errors | 900        | 2,269           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| fill map           | dsp    | up to K fill runs of each word, ahead of the data           | 2,500      | 1,137           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| removal stage x K  | dsp    | removes one fill run a stage, selects replicated per lane   | 5,600 each | 6,842 and 7,748 |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| merge              | dsp    | 1024-bit accumulator, emits whole words                     | 8,500      | 8,419           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| buffer write       | dsp    | write pointer, queue push, headroom                         | 600        | 357             |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| fill loop          | otn    | level, one-cycle read decision, read pointer                | 800        | 492             |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| rebuilder          | otn    | double-buffered group of n words, two-level interleave      | 8,900      | 7,938           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| column output      | otn    | port registers, request capture, frame flags                | 600        | 2,086           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+
| register file      | cfg    | AXI4-Lite, control, status, interrupts, otn transfers       | 1,500      | 2,438           |
+--------------------+--------+-------------------------------------------------------------+------------+-----------------+

K (NUM_REMOVAL_STAGES, 2 to 6) is the sizing parameter. It was to be set
from the first synthesis to bring the placed instance count nearest 48,000,
and K = 2, the smallest value allowed, comes nearest (section 3.1).

A word with r fill runs passes the removal stages in max(1, ceil(r / K))
passes. A pass after the first starts at the first run it removes, so the
input slice shifts the word down to that window before the stages. Each stage
removes one run, taking runs from the highest down so that a removal never
moves a run still to be removed. A run at the top of a word needs no stage:
the merge takes only the pass's information count.

The pipeline after the input never stalls. The input slice is the only flow
control, and it holds off new words while the free count of the buffer is at
or below the headroom H. A word accepted in cycle t reaches buffer write by
cycle t + K + 5 at the latest and is written one cycle later, and the free
count that the input sees is up to two cycles old, so

    H = (K + 5) + 1 + 2 = K + 8,

which is 10 words at K = 2. The headroom costs no throughput while the
framer reads, because the buffer then never fills.

3.1 Placed size
---------------

The requirements estimate the block at about 48,000 placed standard cells.
At K = 2 the final layout (run release-1.0) holds 50,793 placed cells, 6%
above the estimate. No logic is added to reach a size and no function is
removed, so 50,793 stands as the block's size.

Synthesis gives 43,632 of the placed cells, clock gates included, against the
37,100 that the unit estimates add up to at K = 2. A removal stage takes about
7,300 cells instead of the estimated 5,600, because ASAP7 has no 2:1
multiplexer cell and each bit of a shifter level takes an AO32 cell and its
share of the select inverters. The input slice, whose three 512-bit registers
alone take 1,536 flops, the descriptor tracker, the column output and the
register file also lie above their estimates, and the fill map, the merge and
the rebuilder below. The rebuilder and the column output share the
interleave's OR bus, so their split rests on the counting rule, and together
they hold 10,024 cells against 9,500 estimated. The flops number 10,933
against about 11,700 estimated at K = 4.

The placed cells of the final layout are listed below by origin. Cells are
counted as in the run record *Cell census and hold buffers by endpoint*,
section 2, where logic is counted with the unit whose registers drive it. Tap
and end cells are not counted as placed cells, and fillers and decaps are not
counted at all.

+------------------------------------------+--------+------------+
| Origin                                   | Cells  | Area (um2) |
+==========================================+========+============+
| synthesized logic                        | 32,550 | 3,408.0    |
+------------------------------------------+--------+------------+
| scan flops                               | 10,807 | 3,941.0    |
+------------------------------------------+--------+------------+
| synchronizer flops                       | 126    | 36.7       |
+------------------------------------------+--------+------------+
| clock gates                              | 149    | 39.1       |
+------------------------------------------+--------+------------+
| clock tree, branch and delay buffers     | 1,060  | 304.2      |
+------------------------------------------+--------+------------+
| scan enable tree                         | 474    | 43.6       |
+------------------------------------------+--------+------------+
| hold buffers                             | 2,441  | 193.5      |
+------------------------------------------+--------+------------+
| timing repair buffers and logic          | 1,933  | 181.8      |
+------------------------------------------+--------+------------+
| port buffers                             | 559    | 57.1       |
+------------------------------------------+--------+------------+
| tie cells, one for each tied macro pin   | 694    | 30.4       |
+------------------------------------------+--------+------------+
| placed cells                             | 50,793 | 8,235.3    |
+------------------------------------------+--------+------------+
| tap and end cells, not counted           | 2,731  | 79.6       |
+------------------------------------------+--------+------------+
| macros                                   | 10     | 2,715.3    |
+------------------------------------------+--------+------------+

The layout's own steps add 7,161 cells, 14% of the placed count. The clock
trees take 1,060 buffers, and the repair of setup, slew and capacitance takes
1,933 cells. The 2,441 hold buffers and the 559 port buffers, which are delay
cells that give the input ports their hold, together take 3.05% of the
standard-cell area (section 11.1).

4. Frame handling
=================

The frame format, the pass rule, the error cases, the column interleave and
the flush are specified in *RXDF interface and behaviour*, sections 4 to 7.
An OTUCn frame is exactly 239n buffered words, so every frame starts on a
buffer word and on a rebuilder group. Frames that are padded or truncated
still write 239n words, which keeps the next frame's start address known when
its descriptor beat is accepted.

5. Memories
===========

All ten macros are ASAP7 two-port register files with separate write and read
clocks, each behind a wrapper. The project's own behavioural models carry the
LEF's pins, because the shipped models have other ports.

+--------------------+-------+----------------------------------------------+-------------+------------+
| Macro              | Count | Use                                          | Write clock | Read clock |
+====================+=======+==============================================+=============+============+
| fakeregfile_128x64 | 8     | elastic buffer, bank b holds bits 64b+63 to  | clk_dsp     | clk_otn    |
|                    |       | 64b of every word                            |             |            |
+--------------------+-------+----------------------------------------------+-------------+------------+
| fakeregfile_64x64  | 2     | descriptor queue: descriptor, and start      | clk_dsp     | clk_otn    |
|                    |       | address, length and sequence number          |             |            |
+--------------------+-------+----------------------------------------------+-------------+------------+

All eight banks share one read address and one write address, and write masks
are tied to all ones. A word is read only after its write pointer has passed
the synchronizer, so a read never meets a write to the same address. The
macros' Liberty views are typical only, so timing through them carries a 10%
derate, and figures that rest on them are estimates.

6. Crossings
============

The crossings and their schemes are listed below. Each asynchronous crossing
has a set_max_delay of one clk_dsp period with set_false_path -hold, and no
clock group.

+-------------------------------+--------------------+--------------------+---------------------------+
| Signal                        | From               | To                 | Scheme                    |
+===============================+====================+====================+===========================+
| buffer write pointer, Gray    | clk_dsp            | clk_otn            | three-stage synchronizer  |
+-------------------------------+--------------------+--------------------+---------------------------+
| buffer read pointer, Gray     | clk_otn            | clk_dsp            | three-stage synchronizer  |
+-------------------------------+--------------------+--------------------+---------------------------+
| queue pointers, Gray          | both ways          |                    | three-stage synchronizer  |
+-------------------------------+--------------------+--------------------+---------------------------+
| flush phase, two-bit Gray     | both ways          |                    | three-stage synchronizer  |
+-------------------------------+--------------------+--------------------+---------------------------+
| configuration word            | clk_cfg            | clk_otn            | held data, toggle         |
+-------------------------------+--------------------+--------------------+---------------------------+
| status and counter word       | clk_otn            | clk_cfg            | held data, toggle         |
+-------------------------------+--------------------+--------------------+---------------------------+
| status loop stop and run,     | clk_cfg            | clk_otn            | three-stage synchronizer  |
| release 3.2                   |                    |                    |                           |
+-------------------------------+--------------------+--------------------+---------------------------+
| dsp counters, sticky bits     | clk_dsp            | clk_cfg            | synchronous, timed        |
+-------------------------------+--------------------+--------------------+---------------------------+
| CTRL, clear and W1C strobes   | clk_cfg            | clk_dsp            | synchronous, toggle-      |
|                               |                    |                    | qualified to act once     |
+-------------------------------+--------------------+--------------------+---------------------------+
| reset pins                    | pin                | own domain         | reset synchronizer        |
+-------------------------------+--------------------+--------------------+---------------------------+

7. Ports and budgets
====================

Ports are named by interface, and each interface lies on one edge. Every port
of the three data interfaces has a register next to its pin, except
s_axil_bready and s_axil_rready, which reach the bvalid and rvalid registers
through one gate because AXI requires valid to fall in the cycle after the
handshake. Their budget of 890 ps leaves most of the clk_cfg period for it.

+-------------------+--------------------------------+---------+-------+-------------------+
| Prefix            | Interface                      | Clock   | Edge  | Input and output  |
|                   |                                |         |       | delay             |
+===================+================================+=========+=======+===================+
| s_axis\_          | decoder stream                 | clk_dsp | south | 355 ps            |
+-------------------+--------------------------------+---------+-------+-------------------+
| col\_             | column port and its request    | clk_otn | north | 450 ps            |
+-------------------+--------------------------------+---------+-------+-------------------+
| s_axil\_, irq     | AXI4-Lite and interrupt        | clk_cfg | west  | 890 ps            |
+-------------------+--------------------------------+---------+-------+-------------------+
| clk\_, rst\_      | clocks and resets              |         | west  |                   |
+-------------------+--------------------------------+---------+-------+-------------------+
| scan\_, test_mode | scan                           | all     | west  | 4 ns in shift     |
+-------------------+--------------------------------+---------+-------+-------------------+

Budgets count from the mean clock arrival at the port registers. Data inputs
are driven by BUFx2_ASAP7_75t_R and clocks by BUFx4_ASAP7_75t_R. Outputs
drive 4 fF on the stream and column ports, whose neighbours abut, and 10 fF
elsewhere. In mode func the scan outputs are false paths, since they only
carry shift data.

8. Floorplan
============

8.1 Outline
-----------

The outline is 4:1, with the long edges on the south (decoder) and north
(framer). The core is sized at 52% starting utilization: the standard-cell
area of the netlist at the start of placement (scan flops in, before any
repair or tree buffer) plus the macro area, over the core area. The netlist
at K = 2 holds 10,807 scan flops of 0.365 um2 (SDFHx1) and 33,289 other
cells of 0.106 um2 on average, and the macros take 2,715 um2 by their LEF,
so

    core area = (3,939 + 3,530 + 2,715) / 0.52 = 19,585 um2.

The floorplan script computes the outline from the netlist in the same way
and rounds it to whole rows and sites, which gives a core of 286.74 by
68.31 um (19,587 um2) inside a 2.16 um margin. The first estimate, 0.12 um2
for each of 36,000 other cells and about 11,700 scan flops at K = 4, gave
21,740 um2. The outline is frozen at RTL freeze. The floorplan check reads
52.01% on the placed design of run release-1.0, and the final layout fills
56.3% of the core with its taps, trees and repair.

8.2 Zones
---------

The data flows west to east along the long axis, in three zones.

+--------------------+----------------+-----------------------------------------------------+
| Zone               | Share of the   | Contents                                            |
|                    | core length    |                                                     |
+====================+================+=====================================================+
| west               | about 43%      | register file beside the west pins, then the        |
|                    |                | compactor: tracker and fill map, input slice along  |
|                    |                | the south pins, removal stages and merge            |
+--------------------+----------------+-----------------------------------------------------+
| east, south half   | about 57%      | the ten macros in one row from x = 126.3 um, queue  |
|                    |                | macros at the west end, then banks 0 to 7 in lane   |
|                    |                | order                                               |
+--------------------+----------------+-----------------------------------------------------+
| east, north half   | about 57%      | the east end of the merge, buffer write and fill    |
|                    |                | loop above the queue macros, the rebuilder above    |
|                    |                | the banks, column output along the north edge       |
+--------------------+----------------+-----------------------------------------------------+

The macro row starts at x = 126.3 um, west of the planned 45% share, because
each pin channel keeps 14 um. The s_axis pins are spread on the south edge
from x = 30.9 to 124.2 um, so that they end at the west halo of the macro
row. Decoder pins under the queue macros had routed west over the desc macro
and overflowed the router's capacity there (*Run record: east-zone overflow
of the global route*, section 3). The col pins lie on the north edge over the
east zone, from x = 160.0 to 288.8 um.

Each removal stage and the merge occupy one column, with the 512 bits of the
word ordered along the short axis. A shifter moves bits up to 512 positions,
so each crosses a cut through the middle of its bit order about 511 times (the
merge about 1,000). Ordered along the long axis, all K + 1 shifters would
cross the same 74 um cut about 3,000 times, against about 4,700 horizontal
tracks on M2, M4 and M6 before cell pins, rails and the pipeline's buses take
theirs. Ordered along the short axis, each shifter crosses only its own
column, which has about 1,300 vertical tracks on M3, M5 and M7 for every 20 um
of width. The input slice lies along the south pins and turns the bus from
east-west to north-south in its register-to-register stage. The west zone
ends the final global route of run release-1.0 with no overflow.

8.3 Macro row
-------------

Every macro pin lies on the macro's west edge on M4. Banks are mirrored in
pairs so that two banks share one pin channel of 14 um, wide enough for about
five hold buffers on each input. Lane b leaves the merge and reaches bank b.
The placer spreads the group registers of all eight lanes over the north half
of the east zone, so the read data of each bank run north from its channel
and then along the zone. The fill loop is placed at the west end of the row,
above the queue macros (x = 135 to 154 um), and its read pointer reaches
bank 7 about 130 um further east with over 600 ps of setup slack
(section 11).

The byte interleave is written in two levels, because a full mux at each
output bit would draw on five to seven lanes and cross the middle of the east
zone about 2,000 times, against about 1,900 usable tracks above the macro
row. Each lane's slice of the group registers drives the output bytes it
contributes for the current (n, m) onto one 512-bit OR bus. Synthesis does
not keep that bus as one, because its gates each combine several lanes, so
the planned bound of 512 interleave wires a cut, about 800 with the write
data and addresses, does not hold for the netlist. With each lane's group
registers fenced above its own bank, every output bit crossed the zone
several times and the final global route overflowed on 12,171 east-zone edges
(*Run record: east-zone overflow of the global route*, section 4). The
fences were dropped.

The placer is held to a routability target of 0.85 of the adjusted capacity,
which leaves room for the clock trees and hold buffers that come after
placement. After the repair, the final global route of run release-1.0
leaves 16 gcell edges over the adjusted capacity, all in the east zone, each
by one track and all with free tracks. They are listed below by place.

+--------------------------------------+-------+------------------------------------------+
| Place                                | Edges | Nets crossing                            |
+======================================+=======+==========================================+
| over bank 0 and just north of banks  | 8     | bank read and write data, hold buffers,  |
| 0 and 1 (x = 164 to 181 um)          |       | clock leaves, interleave                 |
+--------------------------------------+-------+------------------------------------------+
| pin edge of bank 4, on M6            | 2     | bank read and write data                 |
+--------------------------------------+-------+------------------------------------------+
| rebuilder (x = 213 to 235 um, y = 48 | 6     | interleave, clock roots and leaves       |
| to 54 um)                            |       |                                          |
+--------------------------------------+-------+------------------------------------------+

Detailed routing ends with no violation. The rule of no overflow in the east
zone (*RXDF design review*, section 2, R10) is therefore not met.

9. Clock plan
=============

Logic and flops use LVT cells. The clock trees are built of SLVT buffers
(BUFx12f and BUFx16f, with BUFx24 at the roots), and clock gates are LVT
ICGx1 cells. The final layout holds 1,209 clock cells: 1,046 tree buffers,
14 branch and delay buffers and 149 clock gates. SLVT elsewhere is kept for
paths that LVT cannot close. The layout holds 1,648 SLVT cells, 3.29% of the
50,099 cells that the check counts (tie cells aside), against the limit of
35% (run release-1.0).

Each clock gets its own tree from its west-edge pin. The clock pins have no
port buffer, and each tree starts at its pin. The clk_dsp registers sit behind
one SLVT BUFx2 at the pin, so that the write-clock branch can arrive 40 ps
ahead of them. Trunks are routed under a non-default rule of double width and
double spacing, with their east-west runs on M6 between the supply straps and
their risers on M7, which runs north to south in the kit (*RXDF clock trees*,
section 4). The farthest sinks (the east end of the rebuilder and the column
output) lie up to 300 um from the pins. Insertion delay is at most 350 ps
including offsets, and skew within a domain is at most 80 ps apart from
deliberate offsets. clk_cfg is delayed at its root by a chain of six SLVT
BUFx2 cells to the latency of clk_dsp, because the 1:2 paths are timed and
their hold repair counts against the hold-fix limit.

The trees of the final layout are listed below, as the clock report measures
them at SS on the routed and extracted layout of run release-1.0.

+---------+-------+--------------+-----------------+---------+
| Clock   | Sinks | Mean latency | Insertion delay | Skew    |
+=========+=======+==============+=================+=========+
| clk_cfg | 207   | 222.4 ps     | 226.0 ps        | 7.1 ps  |
+---------+-------+--------------+-----------------+---------+
| clk_dsp | 5,634 | 221.3 ps     | 231.2 ps        | 17.6 ps |
+---------+-------+--------------+-----------------+---------+
| clk_otn | 5,102 | 263.8 ps     | 276.8 ps        | 33.9 ps |
+---------+-------+--------------+-----------------+---------+

One deliberate offset is built, on the write clocks of the ten macros. It is
stated in the SDC with its reason, stays within 150 ps of its tree latency,
and must be realized within 20 ps of its plan. The table gives the plan and
the realized offset against the mean latency of the clock's registers, on run
release-1.0.

+----------------------------+---------+---------+-------------------+--------------------------------+
| Pins                       | Clock   | Planned | Realized          | Reason                         |
+============================+=========+=========+===================+================================+
| wclk of the eight banks    | clk_dsp | -40 ps  | -38.5 to -42.0 ps | hold of the macros' write      |
| and the two queue macros   |         |         |                   | inputs, which the pin channels |
|                            |         |         |                   | have no room to buffer         |
+----------------------------+---------+---------+-------------------+--------------------------------+

The write paths keep over 300 ps of setup, so the early write clock costs
nothing there. The read clocks of the ten macros share a branch planned at
the mean latency of clk_otn. The -40 ps first planned on the read clocks and
on the fill loop's read-address registers was dropped, because on the routed
layout it bought no setup that those paths needed (*Run record: clock
insertion and hold*, section 3). Port registers carry no offset. Register
banks of 32 to 64 flops are gated by ICG cells behind a clock gate wrapper,
whose test enable is scan_en.

10. Power and test
==================

The supply grid has M1 and M2 rails, M5 and M6 straps over the logic, macro
grids that cross the banks' M4 supply pins, and block supply pins on M8
straps. Signal routing stays on M1 to M7. The static drop is at most 2% per
rail. The requirements take each SRAM at 2.5 mW, but the macros' Liberty
already states about 6 mW at full rate and sign-off can only add to it, so
the drop is judged on the Liberty's power. The macro grid is sized for about
9 mA per bank, with two M5 straps per bank and multi-cut vias. The block is
one level, so the whole 2% is its own, and the chip's grid above it must be
budgeted separately by the integrator. Sign-off gives a static drop of 1.40%
on VDD and 1.34% on VSS, both at bank 1, with 59.5 mW of the workload's
92.2 mW in the macros (run release-1.0). Both figures rest on the macros'
typical-only Liberty and are estimates.

Every flip-flop except the synchronizers' is a scan flop, 10,807 in all.
Chains are kept within one clock domain, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage. The 16 chains are stitched by
location after the first global placement and reordered once the clock trees
are built. Each chain then walks one clock leaf after another, and the next
leaf is the nearest one, where each ps that it is clocked later counts as
3 um more (*RXDF clock trees*, section 5). A domain's flops are shared evenly
among its chains, which are listed below. In mode shift, test_mode holds the
internal resets released.

+---------+---------+------------+
| Chains  | Clock   | Flops each |
+=========+=========+============+
| 0       | clk_cfg | 198        |
+---------+---------+------------+
| 1 to 7  | clk_dsp | 698        |
+---------+---------+------------+
| 8       | clk_dsp | 694        |
+---------+---------+------------+
| 9 to 14 | clk_otn | 719        |
+---------+---------+------------+
| 15      | clk_otn | 715        |
+---------+---------+------------+

11. Timing budget
=================

Setup is judged with scan flops, clock gates, 5% OCV and the uncertainties
of 25 ps (clk_dsp), 30 ps (clk_otn) and 40 ps (clk_cfg), and hold with 8 ps.
The paths that the architecture fixes are listed below with their LVT
estimates at SS and the worst setup slack of each on the final layout, from
sign-off's timing of mode func at SS on run release-1.0. Slack through the
macros rests on their typical-only Liberty and is an estimate.

+------------------------------------------------+----------+-----------+------------+--------------------------------+
| Path                                           | Period   | Estimate  | Slack      | Note                           |
+================================================+==========+===========+============+================================+
| removal stage, 9 mux levels, replicated        | 888.8 ps | 530 ps    | +137.2 ps  | one stage per cycle            |
| selects                                        |          |           |            |                                |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| merge accumulator loop, shift by the level     | 888.8 ps | 700 ps    | +138.6 ps  | planned as the tightest path   |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| fill map next-run loop                         | 888.8 ps | 550 ps    | +120.7 ps  | K adds in parallel, compare    |
|                                                |          |           |            | and select                     |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| fill loop: level, decision and read pointer    | 1000 ps  | 350 ps    | +279.0 ps  | one clk_otn cycle              |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| read pointer to eight banks                    | 1000 ps  | 250 ps    | +618.2 ps  | 56 macro pins, bank 7 about    |
|                                                |          |           |            | 130 um away                    |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| bank read to group register                    | 1000 ps  | 300 ps    | +566.7 ps  | 218 ps clock to output, +10%   |
+------------------------------------------------+----------+-----------+------------+--------------------------------+
| OR bus to column output register               | 1000 ps  | 350 ps    | +273.9 ps  | about 150 um of bus            |
+------------------------------------------------+----------+-----------+------------+--------------------------------+

The worst setup path of the block, at +119.0 ps, runs from the fill map's
group register to the tracker's count of words left, outside the paths above.
Hold at FF closes with +9.6 ps in mode func and +9.7 ps in mode shift.

11.1 Hold repair
----------------

Hold-fix cells must stay under 8% of the standard-cell area. Hold repair was
expected from three sources: the useful skew on the macro and fill loop
registers, the 1:2 paths between clk_cfg and clk_dsp, and the scan chains at
FF. The block keeps it small in four ways:

- clk_cfg is delayed at its root to the latency of clk_dsp (section 9).
- The only offset, on the macro write clocks, moves the hold that the macros
  need on their write inputs into the setup of the write paths.
- The scan chains are reordered after the clock trees are built
  (section 10), so that few hops go to a leaf clocked later.
- Input ports are buffered by HB4xp67 delay cells (about 30 ps at FF) in
  place of BUFx2, because the budgets give the neighbours no hold time.

The check of the limit counts the repair's hold buffers and the port delay
cells together. On run release-1.0 they number 3,000 cells of 250.5 um2,
3.05% of the 8,204.9 um2 of standard cells (tie cells aside). The hold
buffers are listed below by the class of the endpoint that they feed, as
counted at FF by the layout census of the same run.

+----------------------------------------+---------+------------+
| Endpoint class                         | Buffers | Area (um2) |
+========================================+=========+============+
| scan inputs (SI)                       | 1,049   | 79.7       |
+----------------------------------------+---------+------------+
| macro write inputs                     | 464     | 38.1       |
+----------------------------------------+---------+------------+
| input ports                            | 460     | 39.4       |
+----------------------------------------+---------+------------+
| register to register, removal stage 0  | 341     | 26.3       |
+----------------------------------------+---------+------------+
| macro read inputs                      | 57      | 4.7        |
+----------------------------------------+---------+------------+
| output ports                           | 37      | 2.7        |
+----------------------------------------+---------+------------+
| synchronizers                          | 16      | 1.4        |
+----------------------------------------+---------+------------+
| register to register, other units      | 10      | 0.8        |
+----------------------------------------+---------+------------+
| clk_cfg and clk_dsp, 1:2               | 7       | 0.5        |
+----------------------------------------+---------+------------+
| all hold buffers                       | 2,441   | 193.5      |
+----------------------------------------+---------+------------+

The first final layout, before the chains were reordered and the read-clock
offsets dropped, needed 8,007 hold buffers, 7.34% of the standard-cell area
(*Run record: clock insertion and hold*, section 5).

12. Verification
================

A reference model written from *RXDF interface and behaviour* predicts every
column word, counter and interrupt bit. The self-checking top-level
testbench, written from the same document by someone other than the RTL's
author, drives the decoder stream, a framer and the register port, and its
runs are listed in the integration notes. The sustained workload prints two
figures: ``otuc4_frame_cycles`` counts clk_otn cycles from the first to the
last column word of an OTUC4 frame requested with col_avail high while the
decoder supplies at least 512 Gb/s of information, and ``input_stall_cycles``
counts clk_dsp cycles with s_axis_tvalid high and s_axis_tready low, except
those after a multi-pass word and those at or below the headroom.

Sign-off is the ``signoff`` command, configured in signoff/rxdf.toml with the
locked limits. Targets that it does not measure (insertion delay, skew,
offsets, hold-fix area, SLVT share, starting utilization, scan shift and the
four-state reset check) are measured by the project's own scripts, and each
miss stands in tb/pending under a key without a colon.

13. The 1.25 GHz grade
======================

Release 2.0 is a faster speed grade of the same block: clk_dsp at 1.25 GHz
(800 ps) and clk_cfg at 625 MHz (1600 ps) from the same PLL, still 1:2 and
edge-aligned. clk_otn (1.0 GHz) and scan shift (100 MHz) are unchanged, as are
all other requirements of sections 2 to 12. The function is release 1.1's
(rtl/ with eco/col_enable_reset.patch), synthesized afresh, so CTRL.COL_ENABLE
is stored true, and K stays 2. The block is a drop-in for release 1.0 (same
die, outline, pin positions and pin order). Its layout, flow variant ``1g25``,
keeps release 1.0's floorplan and power grid unless a run shows cause, and
rebuilds the trees, scan order, hold repair and routing. The grade's first
synthesis has 44,323 cells (10,933 registers, 9,362.5 um2), against release
1.0's 44,096 at 888.8 ps.

13.1 Ports, crossings and outline
---------------------------------

Port budgets are absolute, so each port loses what its clock loses, and its
register next to the pin keeps what is left positive (worst setup at SS on
release 1.0's layout, run release-1.0, less that loss). The stream has 445 ps
inside the block instead of 533.8 ps: its worst input goes from +288.3 to
+199.5 ps and s_axis_tready from +350.3 to +261.5 ps. AXI4-Lite has 710 ps
instead of 887.6 ps: input +684.2 to +506.6 ps, output +693.0 to +515.4 ps.
The column port is unchanged. The crossing bound, a set_max_delay of one
clk_dsp period, becomes 800 ps. The constraints take clk_dsp's period from
the speed grade, which only the grade's build and sign-off set, and derive
clk_cfg's period and the bound from it, so every release reads the same
files. Release 1.0's worst bounded crossing, from CTRL to the otn status
transfer, goes from +721.3 to +632.5 ps.

The grade drops into release 1.0's die slot. Sized from its own netlist
(section 8.1), its first floorplan came out at a core of 286.20 by 68.58 um
in a die of 290.52 by 72.63 um, which moved 1,159 of the 1,183 signal pins
by up to 0.59 um. The ``1g25`` variant therefore takes release 1.0's die and
core as they stand (291.06 by 72.765 um, core 286.74 by 68.31 um), and the
pins follow from them as in release 1.0. In that core the grade starts at
52.10% utilization. The global route of its kept placement (run grade-c),
before trees and repair, leaves 32 gcell edges one track over the adjusted
capacity, which by itself is no cause to change the floorplan.

13.2 Timing budget at 800 ps
----------------------------

The table gives each path of section 11 with its worst setup slack at SS on
release 1.0's layout (run release-1.0), less the 88.8 ps that clk_dsp loses;
paths on clk_otn keep their period and slack. First placement means the
grade's first placement, with global route parasitics and ideal clocks.

+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| Path                           | Period  | Release   | Less      | Planned fix                                    |
|                                |         | 1.0 slack | 88.8 ps   |                                                |
+================================+=========+===========+===========+================================================+
| removal stage, 9 mux levels,   | 800 ps  | +137.2 ps | +48.4 ps  | none: synthesis at 800 ps and placement        |
| replicated selects             |         |           |           | sizing; first placement +46.6 ps               |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| merge accumulator loop         | 800 ps  | +138.6 ps | +49.8 ps  | none: placement buffers the start select       |
|                                |         |           |           | (-128.0 ps by fan-out wires alone in the       |
|                                |         |           |           | grade's first synthesis); first placement      |
|                                |         |           |           | +60.9 ps                                       |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| fill map next-run loop         | 800 ps  | +120.7 ps | +31.9 ps  | none; a loop takes no useful skew, so sizing,  |
|                                |         |           |           | then SLVT; first placement +84.3 ps            |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| fill loop: level, decision and | 1000 ps | +279.0 ps | unchanged | none                                           |
| read pointer                   |         |           |           |                                                |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| read pointer to eight banks    | 1000 ps | +618.2 ps | unchanged | none                                           |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| bank read to group register    | 1000 ps | +566.7 ps | unchanged | none                                           |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+
| OR bus to column output        | 1000 ps | +273.9 ps | unchanged | none                                           |
| register                       |         |           |           |                                                |
+--------------------------------+---------+-----------+-----------+------------------------------------------------+

Paths that clk_cfg launches and captures lose 177.6 ps (1777.6 to
1600 ps). On release 1.0 every path captured by clk_cfg kept at least
+456.5 ps (run release-1.0), so they keep at least +278.9 ps.

No path is planned below zero. Release 1.0's worst path, outside the table
(fill map group register to the tracker's count of words left), goes from
+119.0 to +30.2 ps, the least of any. The grade's first synthesis estimates
the clock met with 18 ps to spare. Its worst paths, the tracker's length count
(+17.6 ps), input slice to fill map (+18.2 ps) and merge start to held lane
(+18.7 ps), read +84.0, +49.3 and +60.9 ps in the first placement, whose
clk_dsp WNS is +56.0 ps placed and +46.6 ps after global route, before tree
skew (17.6 ps in release 1.0).

13.3 1:2 paths
--------------

Paths from clk_cfg to clk_dsp and back are timed as one clk_dsp period, so
they also lose 88.8 ps. Measured for this plan on release 1.0's layout at SS
(run release-1.0), the worst clk_cfg to clk_dsp path (CTRL to the input
slice's ready register) goes from +273.3 to +184.5 ps, and the worst clk_dsp
to clk_cfg path (dsp flush state to the AXI read data) from +456.5 to
+367.7 ps. The first placement reads +413.9 ps on the latter. No fix is
planned.

13.4 Offsets re-planned
-----------------------

+----------------------------+---------+-------------+--------+--------------------------------+
| Pins                       | Clock   | Release 1.0 | Grade  | Reason                         |
+============================+=========+=============+========+================================+
| wclk of the eight banks    | clk_dsp | -40 ps      | -40 ps | hold of the macros' write      |
| and the two queue macros   |         |             |        | inputs, unchanged by period    |
+----------------------------+---------+-------------+--------+--------------------------------+

With the offset built, the macro write inputs hold by only +15.9 ps at FF
(run release-1.0), so it keeps its size. Its cost is setup on the write
paths, whose worst (tracker to the queue address macro) goes from +301.1 to
+212.3 ps. No other offset is planned, and constraints/offsets.sdc is
unchanged. Useful skew is kept in reserve for a routed path that misses: only
on a path that is not a loop, only where the capturing register's own paths
have slack to give, within 150 ps of the tree latency and 20 ps of plan,
with the pin's arrival within the 350 ps insertion limit, and with its reason
in offsets.sdc. A late offset can therefore reach at most about 128 ps on
clk_dsp and 86 ps on clk_otn (mean latencies of run release-1.0). An offset
for the grade alone goes in a branch on the speed grade, so that releases
1.0 and 1.1 keep their trees.

13.5 Hold and hold-fix
----------------------

Hold is unchanged in nature: same-clock and 1:2 paths check it at a common
edge and crossings not at all, so no hold slack depends on the period. The
rebuilt trees and repair must again close hold at SS and FF (release 1.0 at
FF: +9.6 ps func, +9.7 ps shift) with hold-fix cells under 8%. Release 1.0
used 3.05% with the four measures of section 11.1. Its first final layout,
before the chains were reordered and the read-clock offsets dropped, needed
7.34%. The grade keeps all four, with clk_cfg's root chain re-trimmed to the
new clk_dsp latency.

13.6 RTL change
---------------

None is planned. An RTL change is the last resort, only where a timing report
of the routed grade shows that no layout change (synthesis at 800 ps,
placement and sizing, useful skew within the offset rules, SLVT within 35%)
closes a path. That report is its reason, and it is a patch of its own applied
after eco/col_enable_reset.patch that keeps K = 2, the 956-cycle OTUC4 frame
with no input stall, the two fixed latencies and the headroom of section 3.

13.7 SLVT budget use
--------------------

Release 1.0 holds 1,648 SLVT cells (3.29%), about 1,060 of them clock buffers.
The grade's first placement holds 2,457 before any tree, 5.31% of its 46,310
cells (taps, ties and macros aside), 1,506 of them AO32x1 from the repair;
trees of release 1.0's size bring this to about 7%. The 35% limit leaves room
for about 14,000 more for paths that sizing cannot close.

13.8 As built
-------------

The grade's kept layout (run grade-c, *Run record: the 1.25 GHz grade*)
needed no RTL change, no useful skew beyond the write-clock offset and no
SLVT beyond what repair chose (3.22% of cells). Sign-off gives +58.0 ps of
setup at SS, on the tracker's length count, and +9.8 ps of hold at FF, on
the AXI4-Lite ready inputs. The write-clock offset was realized at -31.3 to
-34.6 ps, within 20 ps of its plan, and hold-fix cells take 2.98% of the
standard-cell area.

14. Power recovery of the 1.25 GHz grade
========================================

Release 2.1 is release 2.0 at lower power: the same function, clocks,
limits, die, pins and pin order, at most 80.0 mW in all and 33.6 mW in the
standard cells on release 2.0's sustained workload (bench run
test=workload at clk_dsp 800 ps, whole run, mode func, TT, extracted). The
sources are release 1.1's with power/clock_gating.patch applied after
eco/col_enable_reset.patch, and the layout is flow variant ``1g25lp``, which
keeps release 2.0's floorplan, power grid and frozen outline.

14.1 Where release 2.0's power goes
-----------------------------------

Sign-off's power check of run release-2.0 gives 98.31 mW at TT. The
project's power census (make power-census) reads that run's layout,
parasitics, activity and instance table, and splits the power by class as
the table shows. Its TT total, 98.314 mW, is sign-off's within 0.01%.

+-------------------------------+--------+----------+
| Class                         | Cells  | TT power |
+===============================+========+==========+
| register files                | 10     | 62.91 mW |
+-------------------------------+--------+----------+
| combinational logic           | 35,654 | 13.09 mW |
+-------------------------------+--------+----------+
| flops behind a clock gate     | 9,367  | 10.29 mW |
+-------------------------------+--------+----------+
| clock tree buffers            | 1,070  | 8.47 mW  |
+-------------------------------+--------+----------+
| flops clocked every cycle     | 1,440  | 2.44 mW  |
+-------------------------------+--------+----------+
| hold buffers                  | 2,435  | 0.54 mW  |
+-------------------------------+--------+----------+
| clock gates                   | 149    | 0.24 mW  |
+-------------------------------+--------+----------+
| port buffers and synchronizers| 684    | 0.34 mW  |
+-------------------------------+--------+----------+

The standard cells take 35.40 mW, of which the 1,611 SLVT cells take
8.71 mW and the 49,188 LVT cells 26.69 mW. From the same activity the census
gives 93.65 mW at SS (standard cells 30.76 mW) and 109.29 mW at FF (46.35
mW). Leakage at SS (100 C) is 1.08 mW in the standard cells and 1.29 mW in
the register files. The register files have a typical Liberty only, which
stands in at every corner, so their share is the same estimate at all three.

The register files' Liberty charges about 2.7 pJ for each clock cycle at
each clock pin, whatever the port's enable. A bank's write port therefore
draws 3.36 mW at 1.25 GHz and its read port 2.69 mW at 1.0 GHz, and a queue
macro the same, although its enables are high in 0.1% of the run. The bank
write enables are high 60.0% of the workload and the read enables 75.0%.

Most register groups are already behind the clock gates of section 9. The
clock tree's largest share is the 871 buffers behind those gates (5.45 mW),
each gate driving its own tree from a BUFx24 SLVT root. Of the flops clocked
every cycle, the column output register (541 flops, 1.06 mW) changes in 41%
of the cycles, and the tracker's divider and pending descriptor (about 300
flops, 0.47 mW) change in 0.2% of them.

14.2 Causes and planned fixes
-----------------------------

The causes are ranked by their expected saving at TT on the workload.

+---+-------------------------------------+-----------+------------------------------------------+-------------------------------+
| # | Fix                                 | Expected  | Timing cost                              | Checked by                    |
+===+=====================================+===========+==========================================+===============================+
| 1 | each register file clock gated by   | -28.3 mW  | enable to gate setup on an early clock:  | sign-off timing (clock gating |
|   | its port enable (20 gates)          | macros    | write enables from the buffer write and  | checks), check-clocks at the  |
|   |                                     |           | queue registers, read enables from the   | macro pins, bench and gate    |
|   |                                     |           | registered read decision                 | simulation, power             |
+---+-------------------------------------+-----------+------------------------------------------+-------------------------------+
| 2 | clock trees of LVT cells, clusters  | -2 mW     | insertion delay grows by about 15%       | check-clocks (insertion, skew,|
|   | driven by x4 to x8 buffers          | cells     | (clk_otn 271 ps in release 2.0)          | offsets), sign-off timing     |
+---+-------------------------------------+-----------+------------------------------------------+-------------------------------+
| 3 | tracker divider and pending         | -0.6 mW   | frame_load now also reaches a gate       | sign-off timing, bench,       |
|   | descriptor behind two clock gates   | cells     | enable; it reaches the existing          | mutants, equivalence          |
|   |                                     |           | descriptor gate with +157.9 ps           |                               |
+---+-------------------------------------+-----------+------------------------------------------+-------------------------------+
| 4 | sizing that repair left larger than | reserve   | spends setup slack that routing may need | sign-off timing               |
|   | the slack needs                     |           |                                          |                               |
+---+-------------------------------------+-----------+------------------------------------------+-------------------------------+

Fix 1 takes the register files from 62.9 to about 34.7 mW, so the block
total is met by it alone. Part of that saving comes from the workload's
start and drain, in which the banks idle: at the OTUC4 line rate the bank
enables would be high about 66% (write) and 82% (read) of the time, and the
banks would save 13.0 mW instead of 16.2 mW. The standard-cell limit (33.6 mW against 35.40 mW)
needs fixes 2 and 3. The column output register is not gated, since its
load enable is high in most cycles. The removal stages, merge and input
slice are gated already.

14.3 Gated register file clocks
-------------------------------

Each bank and queue wrapper holds two clock gates of the section 9 wrapper,
one on each port clock, enabled by that port's enable. The enables still
reach the register file pins, so a port behaves exactly as before whenever
its clock runs. The write enables are buffer_wen and queue_wen of the buffer
write, the read enables buffer_ren_q and queue_ren_q of the fill loop. The
read decision still takes one clk_otn cycle: its result is buffer_ren_q, and
the gate sees that register's output.

The write-clock offset of -40 ps stays planned at the register file pins.
Each gate stands next to its macro pin, and the flow builds the offset
branch to the gate's clock pin, so that the pin lands on its plan with the
gate's delay included. The RTL's x1 gate would take about 150 ps at SS to
drive the macro's 25 fF clock pin, with a 302 ps slew over the macro's
227 ps limit, so the layout sizes these 20 gates to ICGx5 before the clock
tree is built (about 53 ps). The gate's clock pin is then about 95 ps
early, within 150 ps of the tree latency. Each enable is checked against
that early clock. The read clocks keep their branch at the mean latency.

The test enable of every gate is scan_en, as for the other gates. During
shift the register file clocks run, as in release 2.0, and in capture they
follow the enables. The chains do not change.

The register files' Liberty has no enable condition on its clock power. A
real memory gates part of its clock power inside, so external gating saves
more in this model than it may in silicon.

14.4 Hold
---------

A gate whose clock is early gains hold on its enable. The macro write
inputs keep their offset and hence their hold. The new clock trees are
rebuilt and repaired as in release 2.0, with hold-fix under 8% and hold at
SS and FF closed by the same repair.

14.5 Targets
------------

Every limit of release 2.0 holds: insertion at most 350 ps, skew at most
80 ps, offsets within 20 ps of plan and 150 ps of the tree latency,
hold-fix under 8%, SLVT at most 35%, scan shift, both modes, setup at SS,
hold at SS and FF. A goal that three different, well-founded attempts miss
stays in tb/pending with its best figure and what limits it.

14.6 As built
-------------

The kept layout of release 2.1 (run power-b, *Run record: release 2.1 power
recovery*) draws 66.88 mW on the workload, 32.22 mW of it in the standard
cells. The register file gates saved 28.25 mW, as planned, and the LVT
trees 2.8 mW, more than planned, while 1,162 more hold buffers cost 0.4 mW.
Fix 4 was not needed. With the gates alone (run power-gates) the standard
cells drew 34.11 mW, over their limit. The register file gates are sized to
ICGx5 by the layout, and the write offsets land within 1.3 ps of their plan.
The LVT trees raise the insertion delays to 296.3, 311.3 and 278.2 ps.
Sign-off gives +68.2 ps of setup at SS and +9.6 ps of hold at FF, hold-fix
cells take 3.70% of the standard-cell area and SLVT cells 1.01% of all
cells.

15. The narrow-slice derivative
===============================

Release 3.0 is release 2.1 in a shorter die. The chip's next DSP slice is
narrower, so the block must fit a long edge of at most 247.37 um at release
1.0's height of 72.765 um, a die of at most 18,000 um2 (85% of 21,179 um2).
Function, sources, clocks, modes, port budgets and power limits are release
2.1's: release 1.1's patch and power/clock_gating.patch on rtl/, synthesized
at the grade's clocks. The layout is flow variant ``1g25n``. It is a new base
layer, so it carries spare cells for the metal-only changes that follow a
tape-out. Releases 1.0 to 2.1 are built and signed off as they are.

15.1 Outline and utilization
----------------------------

The core keeps release 1.0's margins (2.16 um, 2.295 um at the top) and its
253 rows (68.31 um). Its width is the largest whole number of sites
(0.054 um) that keeps the die within its limit: 4,500 sites, 243.00 um. The
die is 247.32 by 72.765 um, 17,996 um2, an outline of 3.40:1.

The requirements' 4:1 outline and 52% starting utilization cannot hold in
this die: 52% would need a core of 19,652 um2. Release 3.0 therefore has its
own targets, set by the narrower slice, and the floorplan check holds them:
the height of 72.765 um, a width of at most 247.37 um, at most 18,000 um2 and
a starting utilization of 62.1% (61.6% without the spare cells).

+---------------------------+---------------+---------------+
| Figure                    | Release 2.1   | Release 3.0   |
+===========================+===============+===============+
| die                       | 291.06 x      | 247.32 x      |
|                           | 72.765 um     | 72.765 um     |
+---------------------------+---------------+---------------+
| core                      | 286.74 x      | 243.00 x      |
|                           | 68.31 um      | 68.31 um      |
+---------------------------+---------------+---------------+
| core area                 | 19,587 um2    | 16,599 um2    |
+---------------------------+---------------+---------------+
| cells at start, scan in   | 7,504 um2     | 7,504 um2     |
+---------------------------+---------------+---------------+
| spare cells               | none          | 102 um2       |
+---------------------------+---------------+---------------+
| macros                    | 2,715 um2     | 2,715 um2     |
+---------------------------+---------------+---------------+
| starting utilization      | 52.2%         | 62.1%         |
+---------------------------+---------------+---------------+
| final cells (2.1 measured,| 8,229 um2,    | about 8,330   |
| 3.0 planned)              | 56.3% of core | um2, 67.0%    |
+---------------------------+---------------+---------------+

Release 2.1's final layout (run release-2.1) holds 4,766 um2 of standard
cells in the west zone (57% of its area), 3,264 um2 in the band above the
macro row (59%) and 198 um2 in the pin channels. The 3.0 core loses 43.7 um
of length, all of it from the areas that hold logic, so the cells that
stand west of the row and above it must fill about 71% of them. The
placement density is raised to 0.80 to allow for that.

15.2 Macro row and channels
---------------------------

The ten macros keep their row along the south edge at the east end, their
order (queue macros west, then banks 0 to 7) and their pairing across
shared pin channels, because the data still flows from the decoder pins in
the south-west through the compactor to the banks and from the banks to the
column pins in the north-east. A layout of full-height columns, two macros
stacked, would halve the row's length but send every bank's data across
the westmost column on M6 alone, about 1,100 nets against 450 free tracks.

Each channel carries the M4 pins of two macros, 416 signal pins, which
leave it northwards on the vertical layers. A channel of width w offers
about 62 tracks per um on M3, M5 and M7 together, less the M5 straps, so
14 um gave 2.1 tracks per pin and 12 um gives 1.8. Release 2.1's channels
had no overflowed edge, and only 72 to 189 nets left each of them
northwards, because most pin nets leave over the macros on M6. The
write-input hold buffers take about 13 um2 of each channel, whose rows are
8 um wide inside the halos (about 270 um2 at 12 um). The 3.0 channels are 12 um wide, which shortens the row from
162.7 to 152.7 um and gives the west zone 10 um of length back. The row's
west end is at x = 92.5 um.

The count of nets that cross the row horizontally comes from release 2.1's
final global route guides (run release-2.1, scripts/row_crossings.py). The
macros block M1 to M4, so over them M6 is the only horizontal layer. In the
33.6 um of the row it has 525 tracks, of which the 14 core straps leave 441
and the flow's routing adjustment of 0.25 left 330. Against those 330, the
cuts through the row carried up to 396 nets (120%) at the channel of banks
0 and 1, 377 at the channel of banks 2 and 3 and 304 at the back gap
between banks 1 and 2, which is where release 2.1's 19 overflowed M6 edges
lay. The band above the row (33.7 um, 2,102 tracks on M2, M4 and M6) carried
425 to 966 nets at the same cuts.

The row at its new length carries the same nets, since the same banks,
lanes and pins meet there. Two changes make the count fit:

- M6 reaches no cell pin, over the macros or elsewhere, so the global route
  keeps more of its tracks: an adjustment of 0.10 on M6 instead of the
  flow's 0.25, which leaves about 397 of the 441 tracks over the row. The
  plan first took M6 at full capacity over the macros alone, but the
  router's region adjustment only cuts capacity (run narrow-b).
- The M6 straps over the row stay, because halving them on release 2.0
  (run grade-m6) raised the flow's IR drop estimate tenfold.

The band above the row gets the rebuilder and column output, as in
release 2.1, and what the west zone cannot hold of the merge. At 2.1's
wiring per um2 the band's average horizontal demand rises from about 62%
to 75% on M4 and from 60% to 73% on M6. The first global route of the
variant is counted the same way before any detailed route, and an east-zone
overflow that the repair does not clear stands as a pending row with its
count and cause.

15.3 Zones and pins
-------------------

The zones keep release 2.1's order along the long axis. The west zone
(x = 2.2 to 90.5 um) holds the register file beside the west pins, the
tracker and fill map, the input slice along the south pins and the two
removal stages. The merge straddles the west end of the row, with the
buffer write and fill loop above the queue macros and the rebuilder and
column output above the banks.

Pins keep their names, edges and order, and are spaced afresh along the
shorter edges, as the table gives. Every signal pin stays on its release
1.0 layer (M5 on the long edges, M4 on the west edge).

+----------------+------+-------+------------------------------+----------+
| Interface      | Edge | Pins  | Span                         | Pitch    |
+================+======+=======+==============================+==========+
| s_axis_*       | S    | 516   | x = 26.5 to 90.5 um, ending  | 0.124 um |
|                |      |       | at the row's west halo       |          |
+----------------+------+-------+------------------------------+----------+
| col_*          | N    | 520   | x = 135.8 to 245.2 um (the   | 0.210 um |
|                |      |       | east 45% of the core)        |          |
+----------------+------+-------+------------------------------+----------+
| scan, test     | W    | 34    | lowest 30% of the core       | 0.60 um  |
+----------------+------+-------+------------------------------+----------+
| clocks, resets | W    | 6     | 40% to 55% of the core       | 1.71 um  |
+----------------+------+-------+------------------------------+----------+
| s_axil_*, irq  | W    | 107   | 60% to 100% of the core      | 0.26 um  |
+----------------+------+-------+------------------------------+----------+

The decoder pins stand 2.6 M5 tracks apart (release 2.1: 3.8), each with
its HB4xp67 port buffer. The west edge keeps release 2.1's positions.

15.4 Power grid and IR drop
---------------------------

The grid is release 2.1's script, which lays straps by pitch from the core's
edge, so it follows the shorter core: M5 and M6 every 5.4 um, M7 every
21.6 um, M8 every 6.4 um with the block's supply pins on M8, and two M5
straps of each supply across every macro. The power is release 2.1's
(66.9 mW on the workload, 32.2 mW of it in the standard cells), and the M8
straps keep their number, since they run along the long axis. Release
2.1's static drop was 1.01% (run release-2.1). With the same current in a
core 15% shorter the rails' path to the nearest M8 strap does not change,
so the drop is expected to stay near 1.1%, against 2%.

15.5 Clock plan
---------------

The trees, offsets and gates are release 2.1's: LVT trees from the west
pins, the -40 ps branch to the register file write-clock gates, read
clocks at the mean latency. The shorter die removes wire from the east end
of the trees, but the latest sinks of release 2.1 are not the farthest
ones: clk_dsp's latest register (296.3 ps) is at x = 48.7 um behind its
delay cells and a clock gate, clk_otn's (311.3 ps) at x = 179.5 um, and
clk_cfg's (278.2 ps) behind its chain of delay cells. Insertion is
therefore planned at release 2.1's figures, 39 ps inside the 350 ps limit,
and skew within its 32.5 ps. The clock step delays clk_cfg at its root
until its mean latency meets that of clk_dsp, as in every release, so the
chain follows the new tree without a setting.

15.6 Hold and hold-fix
----------------------

Release 2.1 used 3.70% of the standard-cell area for hold. The paths do not
change, the wires get shorter, and the spare cells add 1.1% of area that
holds no hold buffer, so hold-fix is expected at about 3.7%, against 8%.
The hold buffers of the write inputs stand in the 12 um channels, about 160
buffers a channel (13 um2 of about 270 um2 of rows).

15.7 Spare cells
----------------

Spare cells are placed and fixed before global placement, in clusters
spread over the standard-cell area so that every point of every row lies
within 25 um (x plus y) of a cluster. Clusters stand on a grid of 24 um by
23 um centred on the core (10 columns and 3 lines, margins of 13.5 and
11.2 um), which puts the core's corners 24.7 um from their nearest grid
point. A grid point that falls on a macro moves to the middle of the
nearest pin channel at the same height, or is dropped where no channel is
within 12 um, and a cluster that would touch a halo moves to the nearest
rows clear of it. Each cluster holds the cells below, all LVT, in four rows
with one tie cell each.

+-----------+-------+------------------------------------------+
| Cell      | Count | Use in a metal-only change               |
+===========+=======+==========================================+
| INVx2     | 4     | inversion, polarity fixes                |
+-----------+-------+------------------------------------------+
| BUFx2     | 4     | buffering, hold delay                    |
+-----------+-------+------------------------------------------+
| NAND2x1   | 4     | gating, AND with an inverter             |
+-----------+-------+------------------------------------------+
| NOR2x1    | 4     | gating, OR with an inverter              |
+-----------+-------+------------------------------------------+
| AO21x1    | 2     | AND-OR, set or hold terms                |
+-----------+-------+------------------------------------------+
| AO22x1    | 2     | 2:1 multiplexer with one INVx2; the kit  |
|           |       | has no multiplexer cell                  |
+-----------+-------+------------------------------------------+
| XOR2x1    | 2     | compare, parity                          |
+-----------+-------+------------------------------------------+
| SDFHx1    | 4     | a new register, which a change can also  |
|           |       | link into its scan chain                 |
+-----------+-------+------------------------------------------+
| TIELOx1   | 4     | holds every spare input low              |
+-----------+-------+------------------------------------------+

A cluster takes 13.5 um of row, 3.65 um2, and about 28 clusters take about
102 um2, 1.24% of the standard-cell area. Every spare input but the flops'
clock pins is tied low through the TIELOx1 of its row, and no spare output
is loaded. Every instance is named ``spare_`` followed by its cluster and
cell. The spare gates and ties are kept from repair (dont_touch), since
global placement and the clock step remove buffers that they find unused.

A spare flop is the block's own scan flop, SDFHx1, with D, SI and SE tied
low. It is clocked: the clock step puts its clock pin on the clock net of
the nearest register that no clock gate drives, before the trees are
built, so the tree balances it with the registers around it. A flop on a
tied clock would be an unclocked register, which sign-off's timing rightly
fails. A change that uses the flop needs no clock wire, and one that wants
another domain moves the clock pin to a leaf of that domain. The flops
stay off the chains, which are stitched from the functional scan flops
only, and a change can link one into its chain on metal. Like every
register of the block the flop has no reset, because the resets are
synchronous: a change that needs one brings the domain's synchronized
reset through a spare NOR2x1 or AO21x1 into D. The flops add 112 sinks to
the trees, about 1%.

The spare cells take part in every check. The first placed layout of the
variant goes through sign-off's structure, equivalence and timing checks,
and the first routed one through its logic and layout groups and the
flow's own checks, before the floorplan is taken further. A check that
rejects them is read until its cause is known. A fault of the command is a
'tool:' row of tb/pending, never a change to the cells.

15.8 Targets
------------

Every limit of release 2.1 holds, with the die at most 18,000 um2 and the
outline and starting utilization of section 15.1:
insertion at most 350 ps, skew at most 80 ps, offsets within 20 ps of plan
and 150 ps of the tree latency, hold-fix under 8%, SLVT at most 35%, IR
drop at most 2%, M1 to M7, scan shift of every chain, four-state reset,
80.0 mW in all and 33.6 mW in the standard cells on release 2.0's workload.
The floorplan check holds the outline, utilization, keep-outs, pin sides
and order, chains, routing layers and the spare cells' types, ties, area
and reach.

15.9 As built
-------------

The kept layout of release 3.0 (run narrow-f, *Run record: release 3.0,
the narrow die*) was built again by run release-3.0. It holds 29 spare
clusters (870 cells, 105.7 um2, 1.27% of the standard-cell area, farthest
row point 25.0 um from a cluster) and 52,259 placed standard cells of
8,290 um2, 66.8% of the core with the macros and taps. M6 at a routing
adjustment of 0.10 took the row's horizontal wires, so neither the global
route of the placement nor the final one overflowed, and detailed routing
ended with no violation. The trees are faster than planned (insertion
248.5, 285.8 and 242.5 ps), the write offsets land at -43.4 to -45.9 ps,
hold-fix takes 3.36% and SLVT 1.22%. Sign-off gives +70.6 ps of setup at
SS and +10.3 ps of hold at FF, 66.47 mW on the workload (31.79 mW in the
standard cells) and a static drop of 1.07%, at bank 4. The one planned
figure that moved is M6's routing adjustment, 0.10 everywhere instead of
none over the macros alone, since the router's region adjustment only cuts
capacity (run narrow-b).

16. Release 3.1 ECO
===================

Release 3.1 adds CTRL[2] IRQ_OUT_ENABLE, which gates the irq output while
the sticky bits go on being set, and resets to 1 with rst_cfg_n. It is a
metal-only ECO on release 3.0's routed layout, made with the spare cells of
section 15.7 and nothing else. The gate-by-gate plan is *RXDF release 3.1
ECO*: six spares of cluster c19, next to the register file's control
registers, make the register, its write and hold, its reset to 1, the
read-back term and the irq gate. The register is a spare flop already on
clk_cfg's leaf, so the clock trees are release 3.0's, and it joins scan
chain 0 on metal. 17 nets are rerouted and no cell is added, moved or
resized. The ECO leaves 748 spares for the next change.

17. Release 3.2
===============

Release 3.2 is release 3.1's function with two faults of the RTL mended, laid
out again in release 3.0's die with release 3.0's flow settings, ports and
pins, and held to release 3.1's limits. Its sources are release 3.1's with
the patch of repair/ on top. The layout keeps release 3.0's 870 spare cells,
all unused.

17.1 Status loop
----------------

The otn side sends the status word whenever the synchronized acknowledge
equals its toggle, and the cfg side captures the word on each change of the
synchronized toggle. In release 3.1 and earlier the otn reset cleared the
toggle and reloaded the word, but the cfg side's detector was not reset, so a
reset that came while a word was in flight put a second change into the
loop. From then on the otn side took late acknowledges for new ones and
reloaded the word while it was being captured.

A reset of one domain alone now leaves the loop as it stands. The toggle and
the held word change only on a send, and no word is sent while the otn side
is in reset, so a word in flight completes. The loop starts from 0 only
while both domains are in reset: the otn side restarts it while its own
reset and status_stop, the cfg reset delayed one clk_cfg edge, are both
seen. A restart may itself add a change to the loop, so after a cfg reset
the cfg side keeps status_run low for 16 clk_cfg cycles, the otn side sends
nothing until it sees status_run, and the cfg side sets no sticky bit from a
word captured before. The bound follows from the clock ratio of the
interface's section 3.1, under which a clk_otn period is at most 1/1.2 of a
clk_cfg period:

- a restart comes within 1 clk_cfg and 4 clk_otn cycles of the end of the
  cfg reset, at most 4.3 clk_cfg cycles;
- its change reaches status_seen_q within 5 clk_cfg cycles, and the
  acknowledge returns within 4 clk_otn cycles, at most 8.3 clk_cfg cycles
  after the restart;
- status_run rises 16 clk_cfg cycles after the end of the reset, at least
  11.7 after the restart, and takes at least 2 clk_otn cycles more to be
  seen.

The toggle and the held word have no reset, so the loop gets its first state
only from a restart, and the power-up reset must give one. status_stop rises
at the fourth clk_cfg edge after rst_cfg_n falls, at most four clk_cfg cycles
after the pin. It and rst_otn_n then pass three clk_otn stages each, so a
restart needs rst_otn_n still low at the first clk_otn edge that samples
status_stop high, which comes up to one clk_otn cycle later. The reset pins'
paths to their first stages and status_stop's path to its synchronizer are
bounded by one clk_dsp period each, and the two synchronizers of a domain
differ by at most its 80 ps skew. All three pins must therefore be low
together for more than 4 T_cfg + T_otn + T_cfg + 160 ps. With T_otn at most
T_cfg / 1.2, six clk_cfg cycles leave T_cfg / 6 - 160 ps, which is 107 ps at
a clk_cfg period of 1600 ps and more at longer periods. Five cycles would
leave T_cfg / 6 less the real path delays, which the constraints do not
bound that tightly. The interface states the six cycles in its section 3.2.

The other toggle crossings have no such fault. The configuration word has no
acknowledge: both sides send or load it again at the end of their reset, and
each load takes the held bit after its toggle has passed the synchronizer.
The clear request is forced low by a cfg reset, and its acknowledge can still
rise after the reset. It does so within 3.3 clk_cfg cycles of the end of a
reset of at least four cycles, before the three-cycle write hold after the
reset lets the next CLEAR in, and the request does not rise again while the
acknowledge is high.

17.2 Last descriptor
--------------------

LAST_DESC0 and LAST_DESC1 are loaded by the event that FRAMES_IN counts. In
release 3.1 and earlier they were loaded by the queue write, which a flush
that begins in the next cycle cancels, so the frame was counted in FRAMES_IN
and FRAMES_DROPPED but not shown. The queue write keeps its cancel. The
other users of the frame load, FRAMES_IN and the count of open frames from
which FRAMES_DROPPED is taken, already took it whole.
