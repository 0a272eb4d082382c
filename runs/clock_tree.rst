.. ----------------------------------------------------------------------------
.. clock_tree.rst : clock trees, offsets and the first routed layouts
.. ----------------------------------------------------------------------------

======================================
Clock trees and the first routed runs
======================================

1. Tree without offsets
=======================

Run (a) built the three trees with the tree builder alone, SLVT BUFx12f and
BUFx16f cells, clock wires estimated on M5, and the macro clock pins hung on
one leaf net each. The hold repair that followed found 6,520 endpoints that
missed hold and stopped at its buffer limit after 13,248 buffers, with misses
left (the repair's own lines are kept in Tool log excerpts, section 2).

The trees themselves were sound (clk_dsp 214 to 230 ps, clk_otn 259 to
274 ps), but clk_cfg ended at 102 to 108 ps, so every 1:2 path between
clk_cfg and clk_dsp carried about 120 ps of skew. A session that stopped
before the repair sorted the hold misses by kind: 508 macro inputs in clk_dsp
(worst -110 ps), 620 register inputs in clk_dsp, 502 scan inputs and the
clk_cfg paths. A macro clock pin loads a net like fifty flops (25 fF), so the
leaf nets that carried them came out 60 to 100 ps late.

Run (b) delayed the root of clk_cfg by a chain of SLVT buffers until its
registers met the mean latency of clk_dsp, and gave each macro clock pin a
buffer of its own. The hold repair then inserted 7,683 buffers (4.7% of the
area), and placed setup slack was +138 ps.

2. Bank pin channels
====================

Run (c) was the first to reach detailed route, on the RTL with K = 2. The
smaller core left 7.3 um pin channels between the facing banks, and the router
stopped with 1,139 violations, all within 0.1 um of the banks' M4 pins: 508
metal spacing, 318 end-of-line and 89 shorts on M4, and a few cut spacings.
The extraction of the final report then refused the layout for its 113
shorts, so no timing was run.

The queue pair, whose channel carries fewer nets, had none. The macro row now
keeps each channel at 12 um at least and grows west where the 45% share is too
short. Run (d) routed clean on the same netlist (0 violations after the
router's last round).

3. Offsets
==========

Run (d) hung each offset pin's buffer on the tree net whose driver was
clocked nearest the plan. The write clocks of clk_dsp came out 35 to 65 ps
late, because no clk_dsp register lies within 100 um of banks 2 to 7 and the
nets that reach there are already late. The first sign-off timing check on
that layout (``--only slack,electrical,clocks``) showed the cost:

::

   fail slew/func/SS: 10 pins over; worst clock_offset_7/A 0.53 ns (at most 0.32)
   fail hold/func/FF: -0.042915 ns (at least 0), u_compactor.u_merge.gen_word_lane[4].lane_q[25]$_DFF_P_/QN
        to u_buffer.gen_bank[4].u_bank.u_ram/wdata_in[25]; 518 of 22477 endpoints miss
   fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_cfg_n, rst_dsp_n, rst_otn_n

Each offset now has a branch of its own from its clock port, which the tree
builder balances over the offset's pins. Delay buffers ahead of the branch
bring it onto the plan. Where a branch lands late even from the port, which
is the case for the clk_dsp write clocks, the clock's registers are delayed
instead by buffers between the port and the rest of the tree. Every input that
reaches logic directly now gets a buffer at its pin before the tree.

Run (e) realized the offsets within 6 ps of the plan by the placement
estimate, but the routed and extracted layout read them 20 to 32 ps off,
since the estimate of the clock wires was far from the extraction:

=====================  ==============  ===============
Offset                 At the tree     Routed
=====================  ==============  ===============
clk_dsp write clocks   -45.5 ps        -57 to -72 ps
clk_otn read clocks    -42.2 ps        -47 to -59 ps
fill loop raddr        -35.4 ps        -19.8 ps
=====================  ==============  ===============

The gap proved to lie in the report, not the tree. The layout was extracted
without ``-for_timing``, so timing saw no wires on it, and the clocks read 45
to 80 ps early. With the wires in, the routed clock agreed with the estimate
of the clock step within a few ps, once that estimate followed the
extraction rules. Each branch is now also held to 10 ps of skew, and after
detailed routing the branches are trimmed by whole delay buffers on the
extracted layout, centring each branch's pins on the plan. In the final run
the trim found every branch within 9 ps and changed nothing:

::

   Clock trim 0: clock_branch_0 clk_dsp +8.6 ps from plan
   Clock trim 0: clock_branch_1 clk_otn -6.3 ps from plan
   Clock trim 0: clock_branch_2 clk_otn -0.3 ps from plan

4. Results
==========

The table gives the figures of each run. Setup slack is the worst over all
clocks, from the flow's own estimate at the end of the clock step.

===  ==========  ============  =============  ===========  ==============
Run  K           Setup (ps)    Hold buffers   DRC          Note
===  ==========  ============  =============  ===========  ==============
a    4           -3            13,248         not routed   limit reached
b    4           +138          7,683          not routed
c    2           +90           7,066 + 1,307  1,139        7.3 um channels
d    2           +147          6,697 + 1,339  0            12 um channels
e    2           +157          6,410          0            branches
f    2           +125          6,149 + 1,026  0            trimmed
===  ==========  ============  =============  ===========  ==============

The second hold figure is that of the repair at global route. The final
layout is run (f) with 832 more hold buffers from the repair after routing
(first sign-off record, section 3).
