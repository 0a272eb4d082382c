.. ----------------------------------------------------------------------------
.. clock_hold.rst : run record, clock insertion and hold repair
.. ----------------------------------------------------------------------------

=====================================
Run record: clock insertion and hold
=====================================

1. Starting point
=================

The layout built from commit e081023 signed off (run ``release``) with two
margins at noise level: clk_otn insertion delay 347.0 ps against the limit of
350 ps, and hold-fix cells at 7.34% of the standard-cell area against the
limit of 8%. The census of that layout (*Cell census and hold buffers by
endpoint*) put 5,899 of its 8,007 hold buffers on scan inputs and
1,483 on input ports.

2. Latest clk_otn sink
======================

The clock report now lists the stages to the latest sink of each clock. On
the layout of e081023 the latest clk_otn sink was a rebuilder register:

.. code-block:: text

   clk_otn_register_delay_19        BUFx2_ASAP7_75t_SL     2.3   34.6    27.4
   clkbuf_0_clk_otn                 BUFx24_ASAP7_75t_SL    2.5   33.5    50.4
   port_buffer_clk_otn              BUFx2_ASAP7_75t_L      2.3   33.5    75.2
   clkbuf_0_port_buffer_clk_otn_net BUFx24_ASAP7_75t_SL    2.3   34.0   100.6
   clkbuf_2_0_0_port_buffer_...     BUFx12f_ASAP7_75t_SL  81.9   41.0   130.9
   ...
   clkbuf_leaf_0__11622_            BUFx12f_ASAP7_75t_SL 161.0   48.3   345.5

Four stages stood at the clock pin before the first branch, and cost 100 ps:

- The port buffering step gave the clock pin a BUFx2 like any other input,
  and the tree builder then put a root buffer on each side of it.
- The offset loop added 13 delay buffers at once to the read-address branch,
  overshot its plan, and then delayed every clk_otn register by a buffer at
  the pin (27 ps) in place of taking one of its own buffers back.

3. What the offsets bought
==========================

The worst paths through the offset pins on the layout of e081023, at SS
with its extraction, were as follows.

================================  ===========  ==========
Paths                             Setup (ps)   Hold (ps)
================================  ===========  ==========
into the read-address registers   477.8        39.7
from the read clocks (data)       598.2        91.1
into the macros from clk_dsp      328.0        87.8
into the macros from clk_otn      579.3        81.3
================================  ===========  ==========

The -40 ps on the read clocks and on the read-address registers bought no
setup that the paths needed. Both moved together, so the read address saw
no change in hold either, and the only gain was 40 ps of hold on the ten read
enables, whose registers were not offset. Both clk_otn offsets were dropped,
and the read inputs took 61 hold buffers (5.4 um2) in place of the 29 branch
and delay buffers that the offsets needed.

At first the read clocks were hung on the nearest leaf of the clk_otn tree
that no clock gate follows (run tree-b). Sign-off's clock check failed
that layout: 24 clock pins had a slew of up to 78.6 ps at TT against 60 ps.
The leaves lie north of the macro row, and the leaf nearest banks 1 and 2
drove them over about 50 um of wire besides its 24 registers. The read
clocks now share a branch from the clock pin, built like an offset's and
planned at the mean latency of clk_otn (run tree-c). The -40 ps on the write
clocks stays: it covers the 50 ps of hold that the macros need on every
write input, which the write paths pay from over 300 ps of setup.

4. Hold buffers
===============

A scan hop needs hold buffers where its capture flop is clocked later than
its launch flop. The chains were stitched by location before the tree
existed, so about half of their hops crossed leaves. After the tree is built,
each chain is now walked leaf by leaf, each leaf by nearest neighbour, and
the next leaf is the nearest one, where each ps that it is clocked later
counts as 3 um more. A hop within a leaf has about 12 ps of hold at FF
(clock to QN about 27 ps with the early derate, against 7 ps of hold and 8 ps
of uncertainty).

A first order, which took the leaves strictly from the latest to the
earliest, left 1,731 hold buffers at the clock step but loaded one flop's
output with 63 fF of scan wire, and setup fell to +31 ps on col_data[239].
The order by distance and lateness gave 2,146 and +105 ps.

The input ports take their hold from the port buffer, now an HB4xp67 delay
cell (about 30 ps at FF, against 12 ps for the BUFx2), since the budgets give
the neighbours no hold time. The check of the hold-fix limit counts every
delay cell with the repair's hold buffers.

One run (tree-a) failed sign-off hold at FF by 21.8 ps on 100 macro write
inputs. The offsets had been removed ahead of the tree without naming their
clock, which left them set, and with propagated clocks the timer then took
-40 ps in place of the write clocks' arrival, so the repair saw no hold to
mend there. The removal now names the clock, and the clock step stops if a
latency is still set.

5. Before and after
===================

The table compares the layout of e081023 with run tree-b, the first with the
new trees, scan order and port buffers, and with run release-1.0, the final
layout, which adds the read-clock branch and the placement changes of *Run
record: east-zone overflow of the global route*. Clock figures are the clock
report's, at SS on the layout tool's extraction, and placed cells are the
census's count.

==========================  ===========  ===========  ============
Figure                      e081023      tree-b       release-1.0
==========================  ===========  ===========  ============
clk_otn insertion           347.0 ps     292.8 ps     276.8 ps
clk_dsp insertion           258.8 ps     229.7 ps     231.2 ps
clk_cfg insertion           251.7 ps     225.6 ps     226.0 ps
clk_otn skew                33.9 ps      48.7 ps      33.9 ps
hold buffers (repair)       8,007        2,196        2,441
hold-fix area               7.34%        2.77%        3.05%
placed cells                56,327       50,349       50,793
offsets                     33 pins      10 pins      10 pins
==========================  ===========  ===========  ============

Hold-fix area counts the port delay cells from tree-b on. On tree-b,
sign-off's slack and electrical checks passed every item in both modes at
SS, TT and FF. The whole sign-off of the final layout is in *Release run
release-1.0*, and every hold slack there is at least +9.6 ps.
