.. ----------------------------------------------------------------------------
.. narrow_3_0.rst : layout runs of release 3.0, the narrow die
.. ----------------------------------------------------------------------------

=======================================
Run record: release 3.0, the narrow die
=======================================

1. Runs
=======

Release 3.0 (*RXDF design plan*, section 15) is release 2.1 in a die of
247.32 by 72.765 um with spare cells. Its sources are release 2.1's and its
layout is the flow variant ``1g25n``, built at six threads. Each idea was
judged at the global route of the placement (``make groute VARIANT=1g25n``)
before any detailed route, and the first routed layouts went through
sign-off's logic, layout and timing groups as the plan's trial of the spare
cells. The table lists the runs.

=========  ===================================================  ==============================================
Run        Change                                               Outcome
=========  ===================================================  ==============================================
narrow-a   first floorplan: 12 um channels, density 0.80,       global route of the placement: 198 edges,
           26 spare clusters                                    251 tracks over, all on M6 over the row
narrow-b   M6 at full capacity over the macros by region        524 tracks over; dropped (section 3)
           adjustments
narrow-c   M6 adjusted by 0.10 everywhere                       no overflow; routed with no violation
narrow-d   narrow-c routed, first trial of sign-off             spare tie nets named like their cells, a bare
                                                                scan output, 47 um spare reach (section 4)
narrow-e   spare grid centred, clusters moved into channels,    29 clusters; whole sign-off run with one
           tie nets renamed, register-driven outputs buffered   failure, a scan output bypassed (section 4)
narrow-f   the scan reorder keeps the output buffer             kept; release-3.0 builds the same layout
=========  ===================================================  ==============================================

2. Floorplan
============

The floorplan is section 15 of the plan: a core of 243.00 by 68.31 um,
release 1.0's margins, the macro row from x = 92.50 um with channels of
11.99 um and back gaps of 2.16 um, the decoder pins from x = 26.51 to
90.49 um (0.124 um pitch) and the column pins from 135.90 to 245.05 um
(0.210 um). The floorplan check of narrow-f:

::

   PASS starting utilization   62.17% (cells 7499 um2, spares 106 um2, macros 2715 um2, core 16599 um2), target 62.1% within 1 point
   PASS outline                247.320 x 72.765 um, 17996 um2, against a height of 72.765 um,  a width of at most 247.37 um and 18,000 um2
   PASS pin channels           width/needed um: 12.0/1.9 12.0/2.5 12.0/2.5 12.0/2.5 12.0/2.5
   PASS spare cells            29 clusters of 9 types, fixed, LVT, inputs tied low, outputs unloaded
   PASS spare reach            farthest row point 25.0 um from a cluster at (2.2, 24.7), at most 25 um

The final layout places 52,259 standard cells of 8,290 um2, against
release 2.1's 51,699 of 8,229 um2, and fills 66.8% of the core with the
macros and taps (2.1: 56.3%).

3. The macro row's M6
=====================

narrow-a's global route of the placement left 198 gcell edges 251 tracks
over the adjusted capacity, all but five of them horizontal, on M6 over
banks 2 to 5 and in their channels (capacity 5, usage 8 or 9 a gcell). The
count of the plan had foreseen it: over the macros M6 is the only
horizontal layer, and at the flow's adjustment of 0.25 the worst cut of
release 2.1 already needed 120% of it.

narrow-a had also set a region adjustment of zero over each macro, which
the router takes as a cut of nothing, so the row kept the layer's 0.25.
narrow-b tried to give M6 its full capacity over the macros only, with the
M6 adjustment at zero and region adjustments of 0.25 around the row. The
router's region adjustment cuts the capacity of every gcell that a region
touches, so the gcells at the macro edges were cut twice, and the overflow
rose to 524 tracks. The idea was dropped.

narrow-c sets M6's adjustment to 0.10 everywhere. M6 reaches no cell pin
anywhere, and its straps are already obstructions, so the reserve that the
adjustment keeps for pin access is not needed there. The global route of
the placement then overflowed nowhere (M6 usage 39.9%), with the same setup
estimate (+57.8 ps on clk_dsp against +57.7 ps). Detailed routing of every
later run ended with no violation, so the tracks that the route counted
were there. The final global route of narrow-f, after the repair, also
overflowed nowhere. The route after the design repair had two edges one
track over, which the later routes cleared:

::

   Congestion edges: the final global route overflowed no edge

The plan's rule of no east-zone overflow (*RXDF design review*, R10, and
S2) is therefore met on release 3.0.

The M6 setting rests on the detailed route, whose log counts the
violations after each iteration. The table below sets narrow-f beside
release 2.1's power-b, both read from the route logs of layouts built again
in one checkout of release 3.1's sources (commit b19d3c6), with the same
inputs as the runs. Release 3.0's final DEF of that build equals run
release-3.0's, byte for byte.

+----------------------------------+--------------------+--------------------+
| Detailed route                   | narrow-f (3.0)     | power-b (2.1)      |
+==================================+====================+====================+
| M6 routing adjustment            | 0.10               | 0.25               |
+----------------------------------+--------------------+--------------------+
| Violations after iteration 0     | 8,582              | 7,661              |
+----------------------------------+--------------------+--------------------+
| Search iterations, and left      | 6 (0 to 5), 632    | 7 (0 to 6), 637    |
+----------------------------------+--------------------+--------------------+
| Repair passes to 0               | 3 (28, 3, 3)       | 2 (20, 3)          |
+----------------------------------+--------------------+--------------------+
| Hold buffers after the route,    | 407, 65 to 0       | 628, 178 to 0      |
| and the reroute's violations     |                    |                    |
+----------------------------------+--------------------+--------------------+

narrow-f starts 12% higher and needs one search iteration less, and both
end with no violation. In both, most of what the search leaves is M4
spacing (591 of 632, and 575 of 637), and M6 holds at most 4, so the lower
M6 adjustment did not move the router's work onto M6.

4. Spare cells
==============

The plan's trial put the first routed layouts through sign-off early.
narrow-d's trial (logic, layout and timing groups) found three faults of
the project's own, each fixed before the next run:

- The tie net of each row was named like its tie cell (spare_c00_tie0), so
  the netlist that sign-off writes declared a wire and a cell of one name,
  and the netlist reader stopped in structure, equiv, rtl, crossings and
  frozen. The nets are now spare_cNN_lowR.
- scan_out[3] was driven by its last flop with no buffer, because no hold
  buffer had landed there (electrical, port_buffers). Register-driven
  outputs now get a BUFx2 port buffer in the clock step, on release 3.0.
- The floorplan check measured the farthest row point 47.0 um from a
  cluster, in the channel of banks 4 and 5: the spare script compared grid
  points with macro box handles rather than coordinates, so no grid point
  over a macro moved to a channel.

narrow-e's whole sign-off run failed only on scan_out[1]: the scan reorder
after the clock tree reconnected the port to the chain's last net and left
the new port buffer beside it. The reorder now moves the buffer's input
instead. With the spare flops clocked from their nearest ungated register,
narrow-e passed structure, equiv, frozen, clocks, constrained, sdc,
exceptions, power and 13 other checks. The run was stopped after 21 of its
checks, to free the machine, once narrow-f was built. narrow-f then passed
structure, equiv, rtl, crossings, frozen, electrical, lvs, slack, clocks and
constrained in runs of its own, so no check of sign-off needed an entry for
the spares, and run release-3.0 passed all of them.

The spare cells of narrow-f (``make spare-cells VARIANT=1g25n``) are listed
below by type. Each of the 29 clusters holds the same 26 cells and four tie
cells, and every spare is unused.

==================  =====  =========
Type                Cells  Area um2
==================  =====  =========
INVx2               116    6.8
BUFx2               116    8.5
NAND2x1             116    10.1
NOR2x1              116    10.1
AO21x1              58     5.1
AO22x1              58     7.6
XOR2x1              58     10.1
SDFHx1              116    42.3
TIELOx1             116    5.1
all                 870    105.7
==================  =====  =========

The spares take 1.27% of the final standard-cell area. The 116 spare flops
are sinks of the trees (clk_dsp 5,694 sinks, clk_otn 5,154, clk_cfg 211).

5. Clocks and timing
====================

The clock report of narrow-f gives the figures below beside release 2.1's
(run power-b).

=======  ==============  ==============  ==========  ==========
Clock    Insertion 3.0   Insertion 2.1   Skew 3.0    Skew 2.1
=======  ==============  ==============  ==========  ==========
clk_dsp  248.5 ps        296.3 ps        26.2 ps     28.2 ps
clk_otn  285.8 ps        311.3 ps        34.3 ps     32.5 ps
clk_cfg  242.5 ps        278.2 ps        4.0 ps      3.7 ps
=======  ==============  ==============  ==========  ==========

Insertion fell by 25 to 48 ps, against the plan's expectation of release
2.1's figures (finding S6). On the latest clk_dsp path the shorter tree
has one buffer level and one register delay buffer fewer (its root drives
the leaf buffers directly), and the clk_cfg chain was balanced to the
faster clk_dsp with 7 delay buffers instead of 9. The ten
write-clock offsets were realized at -43.4 to -45.9 ps against -40 ps,
within 6 ps.

The worst sign-off slack of each class of path in mode func
(``scripts/slack_classes.py``) of narrow-f is given below beside release
2.1's, in ps.

==========================  ==============  ==============  ==============  ==============
Class                       Setup SS, 3.0   Setup SS, 2.1   Hold FF, 3.0    Hold FF, 2.1
==========================  ==============  ==============  ==============  ==============
register to register        +70.6           +68.2           +10.3           +9.7
into a register file        +231.6          +230.8          +14.3           +18.1
out of a register file      +581.1          +573.7          +154.0          +157.1
into a clock gate enable    +125.2          +138.3          +70.9           +76.0
from an input port          +203.3          +189.7          +13.4           +9.6
==========================  ==============  ==============  ==============  ==============

Hold-fix cells take 3.36% of the standard-cell area (2.1: 3.70%), with
2,816 hold buffers against 3,100, and SLVT cells 1.22% of all cells
(1.01%).

6. Power and IR drop
====================

Sign-off's power check of narrow-f (the run that recorded release 3.0's
rows of runs/signoff.csv) gives the figures below beside release 2.1's
(run power-b), in mW on release 2.0's workload at TT.

==========================  ===========  ===========
Group                       narrow-f     power-b
==========================  ===========  ===========
register files              34.68        34.66
clock network               5.82         5.87
sequential cells            12.55        12.28
combinational cells         13.42        14.07
standard cells              31.79        32.22
total                       66.47        66.88
==========================  ===========  ===========

The shorter wires take 0.65 mW off the combinational cells. The spare cells
draw 0.16 mW, almost all of it the clock power of the 116 spare flops, which
the census counts as a class of its own. The census
(``make power-census POWER_RUN=build/signoff/record-1g25n``) gives 66.47 mW
at TT, equal to sign-off's, 61.48 mW at SS and 76.07 mW at FF, and a
leakage at SS, 100 C, of 0.67 mW in the standard cells and 1.29 mW in the
register files. The census's guard against a SPEF of another layout had to
allow one driver without parasitics for each spare cell: 929 drivers had
none, against 530 allowed before.

Sign-off's static IR drop on narrow-f, at that power with each rail held
at its 11 M8 pin shapes, is 1.07% on VDD (7.49 mV) and 1.04% on VSS
(7.31 mV), both at bank 4 (189.5, 19.1 um), against release 2.1's 1.01%
and 0.96% at bank 1. The worst point among the standard cells, beside the
row above bank 0 (150.5, 38.1 um), drops 7.36 mV, and the west zone's worst,
at the clk_dsp root (54.9, 32.1 um), 5.45 mV. The flow's own estimate, with
the whole M8 grid as source, read 3.89% at a point of the west zone where
sign-off reads under 0.8%, as it read 2.16% for release 2.1.

7. Not run
==========

narrow-a to narrow-c were not routed in detail, and narrow-d and narrow-e
were not kept. The power census and the views were run on the release run
only. No attempt was made at a release 3.0 with 14 um channels, since the
12 um channels routed clean.
