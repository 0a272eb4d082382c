.. ----------------------------------------------------------------------------
.. power_2_1.rst : layout runs of release 2.1's power recovery
.. ----------------------------------------------------------------------------

==========================================
Run record: release 2.1 power recovery
==========================================

1. Runs
=======

Release 2.1 (*RXDF design plan*, section 14) is release 2.0 with its power
recovered. Its sources are release 1.1's with power/clock_gating.patch, and
its layout is the flow variant ``1g25lp`` with release 2.0's floorplan, power
grid and frozen die. Each step was built to GDS at six threads and judged by
sign-off's power check (``signoff run --only power``) on the routed layout,
on release 2.0's workload at the grade's clocks, mode func, TT. The table
lists the runs.

============  ================================================  ======================================
Run           Change                                            Outcome
============  ================================================  ======================================
release-2.0   release 2.0 as signed off (baseline)              98.31 mW, standard cells 35.40 mW
power-a       clock gating patch with the RTL's x1 gates, LVT   66.82 mW, but clk_dsp insertion
              clock trees with x4 to x8 cluster drivers         406.6 ps; dropped (section 3)
power-gates   the gates sized to ICGx5, release 2.0's SLVT      gating alone, for the record of
              trees                                             each step (section 4)
power-b       the gates sized to ICGx5, LVT trees               kept; signed off (section 6)
============  ================================================  ======================================

power-gates was built from a copy of the flow settings without the LVT
trees, in a separate checkout, and was not kept.

2. Where the power went
=======================

The power census (``make power-census``) of run release-2.0 split its
98.31 mW by class. The register files took 62.91 mW, almost all of it the
Liberty's clock pin energy of about 2.7 pJ a cycle a port, which does not
depend on the enables. The bank write enables were high 60.0% of the
workload, the read enables 75.0% and the queue enables 0.1%. The clock tree
took 8.47 mW, 5.45 mW of it in the 871 SLVT buffers behind the 149 register
group gates, each of which drives its tree from a BUFx24 SLVT root. The
tracker's divider and pending descriptor (about 300 flops) were clocked in
every cycle and changed in 0.2% of them. *RXDF design plan*, section 14.2,
ranks the fixes, and *RXDF design review*, section 6, the review of that
plan.

3. The register file gates
==========================

The patch puts a clock gate of the section 9 wrapper on each register file
port, enabled by the port's enable, and two gates on the tracker's divider
and pending descriptor. The flow releases each gated macro pin's gate clock
pin before the tree and hangs it on the pin's offset branch, so that the
pin lands on its plan with the gate's delay included.

power-a built this with the RTL's ICGx1. Each gate stood within 4 um of its
macro pin, but took 146 ps at SS to drive the pin's 25 fF. The clk_dsp write
branch could not reach -40 ps even from the clock port, so the clock step
delayed every clk_dsp register instead:

::

   Clock offset: clock_branch_0   clk_dsp 10 pins, planned -40.0 ps, now -38.3 ps (-39.0 to -37.6)
   Clock balance: clk_cfg 381.3 ps against clk_dsp 387.0 ps, 16 delay buffers
   FAIL clk_dsp insertion              406.6 ps, limit 350

The review (finding P1) reached the same case from the Liberty: 147.5 ps
and a 302 ps slew against the macro's 227 ps limit. The flow now sizes the
20 gates to ICGx5 before the tree (53 ps), and power-b's clock step then
needed no register delay on clk_dsp:

::

   Clock offset: clock_branch_0   clk_dsp 10 pins, planned -40.0 ps, now -39.9 ps (-40.5 to -39.3)
   Clock balance: clk_cfg 273.0 ps against clk_dsp 278.7 ps, 9 delay buffers

power-a's power (66.82 mW, standard cells 32.16 mW) was within 0.1 mW of
power-b's, so the weak gates cost little power. They broke the insertion
limit only.

4. Power by step
================

Sign-off's power of each step is given below by its own groups, in mW. The
standard cells are the total less the register files.

==========================  ===========  ===========  ===========
Group                       release-2.0  power-gates  power-b
==========================  ===========  ===========  ===========
register files              62.91        34.66        34.66
clock network               8.70         8.09         5.87
sequential cells            12.89        12.31        12.28
combinational cells         13.80        13.70        14.07
standard cells              35.40        34.11        32.22
total                       98.31        68.77        66.88
==========================  ===========  ===========  ===========

The register file gates took 28.25 mW off the register files, as planned,
and with release 2.0's SLVT trees they left the standard cells at
34.11 mW, over the 33.6 mW limit. The LVT trees then took the clock network
from 8.09 to 5.87 mW, against about 2.1 mW planned, and the standard cells
to 32.22 mW. Their larger skew cost 1,162 more hold buffers than
power-gates needed (3,100 against 1,938, 0.39 mW), which the sign-off groups
count as combinational cells.

The census of power-b gives the classes behind those groups, beside
release 2.0's.

==========================  ======  ========  ======  ========
Class                       2.0     mW        2.1     mW
                            cells             cells
==========================  ======  ========  ======  ========
register files              10      62.91     10      34.66
clock tree buffers          1,070   8.47      1,381   5.45
clock gates                 149     0.24      171     0.42
flops behind a gate         9,367   10.29     9,668   10.11
flops clocked every cycle   1,440   2.44      1,139   2.01
hold buffers                2,435   0.54      3,100   0.74
port buffers                558     0.17      558     0.17
synchronizers               126     0.17      126     0.17
combinational               35,654  13.09     35,556  13.16
==========================  ======  ========  ======  ========

The tree has more buffers, but smaller and of LVT, and the SLVT cells fell
from 1,611 (8.71 mW) to 517 (0.25 mW). The census's gating check found each
of the 20 gated register file clocks toggling at twice its enable's duty
times its clock, within 0.015%.

5. Clocks and timing
====================

The LVT trees are slower than release 2.0's SLVT trees. The clock report
(``make check-clocks VARIANT=1g25lp``) of power-b gives the figures below.

=======  ==============  ==============  ==========  ==========
Clock    Insertion 2.1   Insertion 2.0   Skew 2.1    Skew 2.0
=======  ==============  ==============  ==========  ==========
clk_dsp  296.3 ps        235.5 ps        28.2 ps     21.3 ps
clk_otn  311.3 ps        271.2 ps        32.5 ps     28.6 ps
clk_cfg  278.2 ps        228.8 ps        3.7 ps      6.0 ps
=======  ==============  ==============  ==========  ==========

The ten write-clock offsets were realized at -39.8 to -41.3 ps against
-40 ps. The worst insertion leaves 38.7 ps of the 350 ps limit. Sign-off's
slack and clocks checks of power-b gave +68.2 ps of setup at SS (release
2.0: +58.0 ps) and +9.6 ps of hold at FF (+9.8 ps). Hold-fix cells take
3.70% of the standard-cell area (2.98%), with 3,100 hold buffers against
2,435, and SLVT cells 1.01% of all cells (3.22%).

The worst slack of each class of path in mode func, from sign-off's timing
tables (``scripts/slack_classes.py``), is given below for power-b and
release 2.0, in ps. The new gate enables kept +138.3 ps of setup, more than
release 2.0's gates. The worst setup path is now a frame counter's carry
(tracker event to u_dsp_events counter bit 29, +68.2 ps), just ahead of the
tracker's length count (+71.7 ps), release 2.0's worst path (+58.0 ps).

==========================  ==============  ==============  ==============  ==============
Class                       Setup SS, 2.1   Setup SS, 2.0   Hold FF, 2.1    Hold FF, 2.0
==========================  ==============  ==============  ==============  ==============
register to register        +68.2           +58.0           +9.7            +11.0
into a register file        +230.8          +226.0          +18.1           +18.0
out of a register file      +573.7          +572.2          +157.1          +159.3
into a clock gate enable    +138.3          +110.4          +76.0           +86.8
from an input port          +189.7          +197.1          +9.6            +9.8
==========================  ==============  ==============  ==============  ==============

6. Sign-off of power-b
======================

``signoff run signoff/rxdf_1g25lp.toml --record`` on power-b gave SIGNOFF
PASS, with 29 checks passed and antenna, rebuilt, levels, faults and record
not applicable (the record check wrote release 2.1's 16 rows of
runs/signoff.csv). Both power goals passed:

::

   figures: ... power_mw=66.884 ... cell_power_mw=32.223
   SIGNOFF PASS rxdf_1g25lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given below beside release 2.0's (run grade-c).
Timing rests on the SRAMs' typical-only Liberty, derated by 10%, and power
and IR drop on their typical power, so those figures are estimates.

=============================  ====================  ====================
Figure                         power-b               grade-c
=============================  ====================  ====================
power at the workload, TT      66.88 mW              98.31 mW
standard cells                 32.22 mW              35.40 mW
power at SS / FF (census)      61.80 / 76.61 mW      93.65 / 109.29 mW
leakage at SS, 100 C           1.95 mW               2.37 mW
setup WNS, func / shift, SS    +68.2 / +637.5 ps     +58.0 / +616.8 ps
hold WNS, func, SS / FF        +27.3 / +9.6 ps       +30.8 / +9.8 ps
hold-fix cells                 3.70%                 2.98%
SLVT cells                     1.01%                 3.22%
placed cells                   51,699                50,799
standard-cell area             8,229.0 um2           8,236.9 um2
static IR drop, VDD / VSS      1.01% / 0.96%         1.48% / 1.41%
east-zone overflow             22 edges, 22 tracks   15 edges, 16 tracks
mutants caught                 29 of 30, 17 of 20    29 of 30, 17 of 20
coverage, lines / branches     99.5% / 99.2%         99.6% / 99.5%
=============================  ====================  ====================

The project's own checks of ``make signoff`` passed on power-b: four-state
reset on the patched sources, floorplan and scan targets, clocks, hold-fix,
SLVT share, scan shift of all 16 chains and the cell census. ``make views
check-views check-views-bad check-lef check-lef-bad VARIANT=1g25lp`` passed:
40 of 40 figures matched at SS and FF, the FF model at SS failed, as it
must, and the LEF has release 1.0's name, size, 1,185 pins and pin order.

7. East-zone overflow
=====================

Design review R10 stands for release 2.1. ``make congestion-edges
VARIANT=1g25lp`` on power-b gives 22 east-zone edges one track over after
the repair, against 15 edges and 16 tracks on release 2.0, and none in the
west zone:

::

   Congestion edges: east zone 22 edges, 22 tracks over; nets: macro 102, hold 35, interleave 23, clock 8, other 22
   Congestion edges: west zone 0 edges, 0 tracks over; nets: none

Nineteen lie on M6 over banks 0 to 2 and at their pin edges, where the read
data of the mixed rebuilder lanes and the hold buffers of the write inputs
cross, and three on M2 above the row. Release 2.1 keeps release 2.0's
floorplan and grid, and no new attempt was made on it. Detailed routing
ends with no violation. The row stands open in tb/pending.

8. Not run
==========

The power of power-gates is sign-off's power check alone; no other check
ran on it. power-a was judged by the flow's clock step, the clock report
and the power check only. Power rests on the register files' typical-only
Liberty at TT, whose clock energy has no enable condition. A real memory
gates part of its clock power inside, so the saving of the gates may be
smaller in silicon.
