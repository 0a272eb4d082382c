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
clock along the long axis. Trunks are routed under a non-default rule of
double width and double spacing on M4 to M7, and on M6 and M7 only. M7 runs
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
register or offset pin, and skew the spread over the registers, offset pins
left out. Each offset is realized as the arrival at its pin less the mean
latency of the other registers of its clock. The limits are 350 ps of
insertion, 80 ps of skew, and offsets within 20 ps of their plan and 150 ps
of the tree latency.

The excerpt below is the report of ``make check-clocks`` on the layout of
the final run of RXDF runs (section 1), routed and extracted at SS.
Every figure passed. The insertion delay of clk_otn is the closest to its
limit, with 3 ps to spare, because its registers reach from the west pins to
the column port at the north-east corner.

::

   Clock trees of 6_final.odb, SS corner, extracted (ps)

   clock        sinks       mean  insertion       skew    offsets
   clk_cfg        207      243.4      251.7       14.1          0
   clk_dsp       5634      249.4      258.8       15.4         10
   clk_otn       5079      331.3      347.0       33.9         23

   pin                                                  clock     planned  realized   arrival    error
   u_buffer.gen_bank[0].u_bank.u_ram/wclk               clk_dsp     -40.0     -33.3     216.0      6.7
   u_buffer.gen_bank[1].u_bank.u_ram/wclk               clk_dsp     -40.0     -33.6     215.7      6.4
   u_buffer.gen_bank[2].u_bank.u_ram/wclk               clk_dsp     -40.0     -32.6     216.8      7.4
   u_buffer.gen_bank[3].u_bank.u_ram/wclk               clk_dsp     -40.0     -32.9     216.4      7.1
   u_buffer.gen_bank[4].u_bank.u_ram/wclk               clk_dsp     -40.0     -30.9     218.5      9.1
   u_buffer.gen_bank[5].u_bank.u_ram/wclk               clk_dsp     -40.0     -31.2     218.2      8.8
   u_buffer.gen_bank[6].u_bank.u_ram/wclk               clk_dsp     -40.0     -31.5     217.8      8.5
   u_buffer.gen_bank[7].u_bank.u_ram/wclk               clk_dsp     -40.0     -31.5     217.9      8.5
   u_queue.u_addr_ram.u_ram/wclk                        clk_dsp     -40.0     -35.2     214.2      4.8
   u_queue.u_desc_ram.u_ram/wclk                        clk_dsp     -40.0     -34.8     214.5      5.2
   u_buffer.gen_bank[0].u_bank.u_ram/rclk               clk_otn     -40.0     -49.3     282.0     -9.3
   u_buffer.gen_bank[1].u_bank.u_ram/rclk               clk_otn     -40.0     -49.5     281.7     -9.5
   u_buffer.gen_bank[2].u_bank.u_ram/rclk               clk_otn     -40.0     -49.3     282.0     -9.3
   u_buffer.gen_bank[3].u_bank.u_ram/rclk               clk_otn     -40.0     -49.1     282.1     -9.1
   u_buffer.gen_bank[4].u_bank.u_ram/rclk               clk_otn     -40.0     -49.4     281.9     -9.4
   u_buffer.gen_bank[5].u_bank.u_ram/rclk               clk_otn     -40.0     -49.2     282.1     -9.2
   u_buffer.gen_bank[6].u_bank.u_ram/rclk               clk_otn     -40.0     -48.2     283.1     -8.2
   u_buffer.gen_bank[7].u_bank.u_ram/rclk               clk_otn     -40.0     -48.0     283.3     -8.0
   u_queue.u_addr_ram.u_ram/rclk                        clk_otn     -40.0     -47.0     284.2     -7.0
   u_queue.u_desc_ram.u_ram/rclk                        clk_otn     -40.0     -46.5     284.8     -6.5
   u_fill_loop.buffer_raddr_q[0]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.4     288.9     -2.4
   u_fill_loop.buffer_raddr_q[1]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.5     288.8     -2.5
   u_fill_loop.buffer_raddr_q[2]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.3     288.9     -2.3
   u_fill_loop.buffer_raddr_q[3]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.2     289.0     -2.2
   u_fill_loop.buffer_raddr_q[4]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.2     289.1     -2.2
   u_fill_loop.buffer_raddr_q[5]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.2     289.1     -2.2
   u_fill_loop.buffer_raddr_q[6]$_DFFE_PP_/CLK          clk_otn     -40.0     -42.3     289.0     -2.3
   u_fill_loop.queue_raddr_q[0]$_DFFE_PP_/CLK           clk_otn     -40.0     -41.9     289.3     -1.9
   u_fill_loop.queue_raddr_q[1]$_DFFE_PP_/CLK           clk_otn     -40.0     -42.0     289.3     -2.0
   u_fill_loop.queue_raddr_q[2]$_DFFE_PP_/CLK           clk_otn     -40.0     -41.9     289.4     -1.9
   u_fill_loop.queue_raddr_q[3]$_DFFE_PP_/CLK           clk_otn     -40.0     -41.8     289.4     -1.8
   u_fill_loop.queue_raddr_q[4]$_DFFE_PP_/CLK           clk_otn     -40.0     -41.8     289.4     -1.8
   u_fill_loop.queue_raddr_q[5]$_DFFE_PP_/CLK           clk_otn     -40.0     -42.1     289.2     -2.1

The realized offsets are the arrival at each pin less the mean latency of
its clock's other registers. Sign-off times the same layout with its own
extraction, so its clock arrivals can differ by a few ps from these.
