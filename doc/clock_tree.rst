.. ----------------------------------------------------------------------------
.. clock_tree.rst : clock trees, offsets and their measured arrival
.. ----------------------------------------------------------------------------

================
RXDF clock trees
================

1. Trees
========

Each clock is built from its own west-edge pin by the tree builder, after
placement and before any timing repair. The tree cells are SLVT buffers
(BUFx12f and BUFx16f, with BUFx24 at the roots). The far sinks lie up to
300 um from the pins, and the plan's LVT estimate of about 295 ps for that
distance would leave only 55 ps of the 350 ps insertion limit for offsets and
the port driver. SLVT takes about 15% off each stage, and the trees hold about
1,000 cells of some 50,000, so the SLVT share stays far below its limit. The
"f" buffers have matched rise and fall, which keeps pulse width through ten
levels. The builder sizes the tree for clock wires on M5 (19 ohm/um) in place
of the platform's estimate of 51 ohm/um, and is held to 50 ps of skew.

The clock pins get no port buffer. The root buffer of each tree stands at
its pin and serves as the buffer that every switching port needs. A port
buffer ahead of the root would add two stages, about 50 ps, to every
register.

Clock gates (ICGx1) stay where synthesis put them, and the builder balances
the gated branches against the free ones.

2. Macro clocks and offsets
===========================

The ten register files are taken off their clock nets before the tree is
built, so that the builder does not give them a tree of their own. Each
offset of the table below then gets a branch from its clock port: a BUFx24
at the port drives a net of the offset's pins, which the tree builder
balances. SLVT BUFx2 delay buffers go ahead of a branch that is early, and a
branch that overshoots loses its last one again. Only where a branch is late
even from the port are the clock's registers delayed instead, by buffers
between the port and the rest of their tree. Each branch is held to 10 ps of
skew. After detailed routing, each branch is measured again on the extracted
layout and trimmed by whole delay buffers, so that the spread of its pins is
centred on the plan. The macro clock pins without an offset get a branch in
the same way, planned at the mean latency of their clock, since the leaves of
the register trees lie north of the macro row and the wire down to a macro
would slow a leaf's clock edges.

The offsets are stated with their reasons in ``constraints/offsets.sdc``, as
``set_clock_latency`` on the offset pins. Placement reads that file after
the block's constraints, so that it times the planned skew with ideal clocks.
The clock step builds the branches from the same statements and then removes
them, and stops if one is still set, since with propagated clocks the timer
takes a latency on a pin in place of the tree's arrival there. For the same
reason sign-off and the hand-off modes leave the file out.

The planned offset is given in the following table, against the mean
latency of the clock's other registers.

==========================================  =========  ========  =============================================
Pins                                        Clock      Offset    Reason
==========================================  =========  ========  =============================================
wclk of the eight banks and two queues      clk_dsp    -40 ps    hold on the write inputs without channel buffers
==========================================  =========  ========  =============================================

The plan also placed -40 ps on the read clocks of the ten macros and on the
read-address registers of the fill loop. On the routed layout the read data
had 598 ps of setup and the read address 478 ps, so these offsets bought no
setup, and since they moved together they left the read address's hold
unchanged. They were dropped (*Run record: clock insertion and hold*,
section 3). The read clocks now share a branch planned at the mean latency
of clk_otn.

3. clk_cfg
==========

The 1:2 paths between clk_cfg and clk_dsp are timed, so clk_cfg must reach
its registers when clk_dsp reaches its own. Its tree of about 200 sinks is
short, and a chain of SLVT BUFx2 cells at its root delays it until its mean
latency lies within 6 ps of that of clk_dsp.

4. Trunks
=========

Every clock net whose pins lie over 60 um apart is a trunk, which carries the
clock along the long axis. Trunks take a non-default rule of double width
and double spacing, and are routed on M6 and M7 only. M7 runs
north to south in the kit, so the east-west runs of a trunk lie on M6 between
the supply straps, and M7 takes the risers.

5. Scan order
=============

The chains are stitched by location after the first global placement and
reordered once the trees are built. Each chain keeps its flops and its ports
and walks one leaf after another, each leaf by nearest neighbour. The next
leaf is the nearest one, where each ps that it is clocked later than the last
counts as 3 um more. A hop within a leaf has about 12 ps of hold at FF, and
most hops between leaves go to a leaf clocked no later, so few hops need hold
buffers.

6. Measured arrival
===================

The clock report (``make check-clocks``) measures each tree on the routed and
extracted layout at the SS corner. Insertion delay is the latest arrival at a
register, macro clock pin or offset pin, and skew the spread over the
registers and macro clock pins, offset pins left out. Each offset is realized
as the arrival at its pin less the mean latency of the other registers of
its clock. The limits are 350 ps of insertion, 80 ps of skew, and offsets
within 20 ps of their plan and 150 ps of the tree latency.

The excerpt below is the report of ``make check-clocks`` on the layout of run
release-1.0, routed and extracted at SS. Every figure passed, with at least
73 ps of insertion delay to spare. The release 1.1 ECO leaves the trees as
they are, and the report of ``make check-clocks`` on its layout gives the
same figures to the last digit.

::

   Clock trees of 6_final.odb, SS corner, extracted (ps)

   clock        sinks       mean  insertion       skew    offsets
   clk_cfg        207      222.4      226.0        7.1          0
   clk_dsp       5634      221.3      231.2       17.6         10
   clk_otn       5102      263.8      276.8       33.9          0

   pin                                                  clock     planned  realized   arrival    error
   u_buffer.gen_bank[0].u_bank.u_ram/wclk               clk_dsp     -40.0     -40.8     180.5     -0.8
   u_buffer.gen_bank[1].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.4     179.9     -1.4
   u_buffer.gen_bank[2].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.2     180.1     -1.2
   u_buffer.gen_bank[3].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.1     180.2     -1.1
   u_buffer.gen_bank[4].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.4     179.9     -1.4
   u_buffer.gen_bank[5].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.8     179.5     -1.8
   u_buffer.gen_bank[6].u_bank.u_ram/wclk               clk_dsp     -40.0     -42.0     179.3     -2.0
   u_buffer.gen_bank[7].u_bank.u_ram/wclk               clk_dsp     -40.0     -41.9     179.4     -1.9
   u_queue.u_addr_ram.u_ram/wclk                        clk_dsp     -40.0     -38.9     182.4      1.1
   u_queue.u_desc_ram.u_ram/wclk                        clk_dsp     -40.0     -38.5     182.8      1.5

The write-clock branch could not land 40 ps ahead of the clk_dsp registers
from the pin alone, so one BUFx2 delays the clk_dsp registers behind the pin
(clk_dsp_register_delay_5, about 30 ps), and the clk_cfg chain follows it.
The latest clk_otn sink is a rebuilder register behind its clock gate, and
its stages are listed below (arrival at each stage's output, in ps).

::

   Latest sink of clk_otn: u_rebuilder.gen_lane[7].gen_half[1].gen_word[3].group_q[3]$_DFF_P_/CLK at 276.8 ps
   stage                                        cell                     x (um)   y (um)  out (ps)
   clkbuf_0_clk_otn                             BUFx24_ASAP7_75t_SL         2.3     32.7      33.0
   clkbuf_1_0_0_clk_otn                         BUFx12f_ASAP7_75t_SL       88.2     45.6      64.8
   clkbuf_2_0_0_clk_otn                         BUFx12f_ASAP7_75t_SL      148.9     55.1      96.5
   clkbuf_3_1__f_clk_otn                        BUFx12f_ASAP7_75t_SL      216.2     54.3     132.8
   clkbuf_leaf_4_clk_otn                        BUFx16f_ASAP7_75t_SL      224.9     53.5     163.0
   u_rebuilder.gen_lane[7].gen_half[1].gen_word[3].u_gate.u_icg ICGx1_ASAP7_75t_L         240.6     49.7     202.4
   clkbuf_0__11669_                             BUFx24_ASAP7_75t_SL       240.4     50.5     235.7
   clkbuf_leaf_0__11669_                        BUFx12f_ASAP7_75t_SL      190.2     51.6     273.8

Sign-off times the same layout with its own extraction and takes the mean
arrival at the port registers (*RXDF integration notes*, section 2), so its
clock arrivals differ from these by up to about 25 ps.

7. Release 2.1
==============

Release 2.1 builds the same trees of LVT cells, with BUFx12f and BUFx16f in
the tree, BUFx16f at the roots and BUFx4f to BUFx8 at the register
clusters, to save the SLVT cells' internal energy. Each register file clock
pin is driven by a clock gate of its own, which the flow sizes to ICGx5 and
places beside the pin. The gate's clock pin, not the macro pin, is taken off
the tree and hung on the pin's branch, so each offset is measured and
trimmed at the register file pin with the gate's 53 ps included. The write
branch then reaches its plan only with two BUFx2 ahead of the clk_dsp
registers, and clk_cfg's chain follows them. The clock report of run
power-b gives insertion delays of 296.3 ps (clk_dsp), 311.3 ps (clk_otn)
and 278.2 ps (clk_cfg), skews of 28.2, 32.5 and 3.7 ps, and the ten write
offsets at -39.8 to -41.3 ps. The latest clk_otn sink is again a rebuilder
register behind its clock gate:

::

   Latest sink of clk_otn: u_rebuilder.gen_lane[0].gen_half[1].gen_word[2].group_q[57]$_DFF_P_/CLK at 311.3 ps
   stage                                        cell                     x (um)   y (um)  out (ps)
   clkbuf_0_clk_otn                             BUFx16f_ASAP7_75t_L         2.3     34.0      32.7
   clkbuf_1_0_0_clk_otn                         BUFx12f_ASAP7_75t_L        80.8     40.5      68.3
   clkbuf_2_0_0_clk_otn                         BUFx16f_ASAP7_75t_L       141.8     48.6     106.0
   clkbuf_3_2__f_clk_otn                        BUFx12f_ASAP7_75t_L       219.1     54.0     155.4
   clkbuf_leaf_6_clk_otn                        BUFx12f_ASAP7_75t_L       214.3     50.0     191.0
   u_rebuilder.gen_lane[0].gen_half[1].gen_word[2].u_gate.u_icg ICGx1_ASAP7_75t_L         215.1     48.3     222.1
   clkbuf_0__11632_                             BUFx16f_ASAP7_75t_L       215.7     49.1     259.3
   clkbuf_leaf_1__11632_                        BUFx4f_ASAP7_75t_L        179.5     41.0     309.1

The BUFx4f leaf that drives 24 registers takes 50 ps, against 38 ps for the
BUFx12f SLVT leaf of release 1.0, which is where most of the added latency
comes from.
