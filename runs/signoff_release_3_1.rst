.. ----------------------------------------------------------------------------
.. signoff_release_3_1.rst : make signoff and make views of six releases
.. ----------------------------------------------------------------------------

==================================
Release run ``release-3.1``
==================================

1. Run
======

Commit a674abd was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with the seven commands of the README's
release 3.1 section::

    make signoff
    make views check-views check-views-bad LAYOUT=base
    make views check-views check-views-bad check-lef check-lef-bad cfg-window
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25lp
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25n
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25n LAYOUT=1g25n_eco

``make signoff`` made the patched sources, built release 1.0's layout with
its ECO beside the four later layouts, one after the other, with release
3.1's ECO after release 3.0, and ran the project's own checks on the six
layouts. It then ran ``signoff run`` on the six configurations as a pool
of three runs at a time at five cores each, release 3.1 first, then
releases 2.1 and 3.0, then 2.0, 1.1 and 1.0 as places came free. Releases
1.0 to 3.0 were held to their rows of runs/signoff.csv, and release 3.1,
which had none, recorded its rows (``--record``); they are committed with
this record. The views commands ran in the same checkout once the layouts
were built, beside the sign-off pool, release 1.0's first.

All 44 own checks passed, and the verdicts were:

::

   SIGNOFF PASS rxdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25n: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25n_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check held releases 1.0 to 3.0 to their rows of
runs/signoff.csv, those of runs release-1.0, eco (b), grade-c, power-b and
narrow-f, and passed every item (17, 17, 17, 18 and 18). Release
3.1's run wrote its 16 figures to runs/signoff.csv, not compared, and
these rows were committed after the run (commit 03a9151). Its goals
passed 10 of 10: 956 cycles and no stall, 17,996 um2, 66.39 mW and 31.76
mW, cells added, removed, moved and resized 0, and 17 nets rerouted, at
most 17. [frozen] found 0 changes in its 7 items against release 3.0's
final DEF.

Release 3.0's final DEF is byte for byte that of its kept run narrow-f,
as in run release-3.0, and release 3.1's was built from it by the ECO
stage. A second checkout of commit c88bccb built the same two final DEFs,
byte for byte.

``signoff run --release`` ran on release 3.0 in this checkout, beside the
pool, with three threads, and gave:

::

   SIGNOFF PASS rxdf_1g25n: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 134 minutes, and held release 3.0 to its rows (18 of 18). The
command does not take ``--record``; given both, it printed::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So release 3.1's release run waited for its rows. A first one, started in
this checkout at 21:28 once they were recorded, was stopped at 21:32, after
its design check, by the memory guard of the script that started it, when
CI and three sign-off runs shared the machine and less than 2.5 GB stayed
free. It ran again in a clean checkout of commit 03a9151, which holds the
bench step of commit c88bccb and the recorded rows, at six threads, from
22:04, with CI beside it for its first 37 minutes. It had passed 21 checks
(lock, placement, grid, size, structure, design, frozen, lvs, crossings,
macros, parasitics, electrical, slack, corners, rtl, routing, exceptions,
constrained, clocks, sdc, bench) and failed none when this was written at
00:05, with equiv, power, coverage, ir, gatesim, drc, mutants, goals,
record still running, so it gave no verdict here.

2. Time
=======

``make signoff`` took 247 minutes: 16 for the layouts and the own
checks (18:19 to 18:35), and 231 for the six sign-off runs (to 22:27). The pool
started releases 3.1, 2.1 and 3.0 together. Releases 2.1 and 3.0 took 99
and 101 minutes, releases 2.0 and 1.1 then 98 each, and release 3.1 took
172 minutes, after which release 1.0 took 58 minutes. The views of the six
releases ran beside the pool from 18:34 to 18:45.

The longest run sets the length. Release 3.1's run is the longest
because its equivalence check against a fresh synthesis of the patched
RTL ran for 94 minutes (18:51 to 20:25), and its bench, gatesim, coverage and mutants checks
each start with the 25-minute compile of its bench. It was therefore
started first, so that its 172 minutes overlap the other four runs, and
release 1.0, the shortest, followed it in the same lane. With three lanes
the other five runs need about 100 minutes each and fit beside it twice;
release 1.0's lane then ends at about 172 plus 58 minutes. Started as
the fifth or sixth run, release 3.1 would have ended the pool about 100
minutes later; that is estimated from the times above, not run.

The run shared the machine: release 3.0's release run (134 minutes, three
threads, niced) ran beside the pool from 18:49 to 21:03, and CI and a
layout build (21:53 to 21:58) and release 3.1's second release run
beside its last 70 minutes, from 21:17. Load stayed at a mean of 12.3 of 15 cores (mean of
samples every 30 s). Memory in use peaked at 40.5 GB of 47 with the
views beside the pool, and at 41.9 GB with CI beside the last runs. An earlier release run of commit 752216e,
stopped by a restart of the machine, had release 3.1's equivalence check
done 68 minutes into its run, against 110 here with more runs beside it,
so the run is shorter when nothing else shares the machine.

3. Own checks
=============

All 44 own checks of ``make signoff`` passed: the seven checks (xcheck,
check-floorplan, check-clocks, check-holdfix, check-vt, check-scan,
census) on each of the six layouts, and spare-cells on releases 3.0 and
3.1. Those of releases 1.0 to 2.1 gave the figures of run release-3.0. The
main lines of releases 3.0 and 3.1 are listed below.

+-------------------+-------------------------------------+-------------------------------------+
| Check             | Release 3.1                         | Release 3.0                         |
+===================+=====================================+=====================================+
| xcheck            | none unknown after reset, on the    | none unknown after reset, on the    |
|                   | 3.1 sources                         | 2.1 sources                         |
+-------------------+-------------------------------------+-------------------------------------+
| check-floorplan   | on the ECO layout: 61.96%, 16       | on the placed layout: 62.17%, 16    |
|                   | chains, 199 to 719 flops, 10,808    | chains, 198 to 719 flops, 10,807    |
|                   | scan flops, 6 spares used, the      | scan flops, no spare used, 1.36%    |
|                   | others tied and unloaded, 1.28% of  | of the placed cells' area, 25.0 um  |
|                   | the final cells' area, 25.0 um      | reach                               |
|                   | reach                               |                                     |
+-------------------+-------------------------------------+-------------------------------------+
| check-clocks      | insertion 248.5 / 285.8 / 242.5 ps, | the same                            |
|                   | skew 26.2 / 34.3 / 4.0 ps, offsets  |                                     |
|                   | -43.4 to -45.9 ps                   |                                     |
+-------------------+-------------------------------------+-------------------------------------+
| check-holdfix     | 3.36%                               | 3.36%                               |
+-------------------+-------------------------------------+-------------------------------------+
| check-vt          | SLVT 1.22%                          | SLVT 1.22%                          |
+-------------------+-------------------------------------+-------------------------------------+
| check-scan        | 16 chains shift as sent, chain 0    | 16 chains shift as sent, chain 0    |
|                   | 199 flops                           | 198 flops                           |
+-------------------+-------------------------------------+-------------------------------------+
| census            | 2,816 hold buffers, 870 spare cells | 2,816 hold buffers, 870 spare cells |
+-------------------+-------------------------------------+-------------------------------------+
| spare-cells       | 754 spares, 748 unused, 0 faults    | 754 spares, 754 unused, 0 faults    |
+-------------------+-------------------------------------+-------------------------------------+
| check-views       | read back at SS and FF              | read back at SS and FF              |
+-------------------+-------------------------------------+-------------------------------------+
| check-views-bad   | fails on 42 items                   | fails on 42 items                   |
+-------------------+-------------------------------------+-------------------------------------+
| check-lef         | release 1.0's names, layers, edges  | release 1.0's names, layers, edges  |
|                   | and order; the LEF equals release   | and order; 1,038 pins moved along   |
|                   | 3.0's byte for byte                 | their edges by design               |
+-------------------+-------------------------------------+-------------------------------------+
| check-lef-bad     | fails on two stream pins swapped    | fails on two stream pins swapped    |
+-------------------+-------------------------------------+-------------------------------------+
| cfg-window, FF    | 22.9 ps early to 37.6 ps late       | 22.9 ps early to 37.7 ps late       |
+-------------------+-------------------------------------+-------------------------------------+

The floorplan check reads release 3.0's placed layout but release 3.1's
final one, which holds the hold buffers, so the spare area is a smaller
share of a larger cell area there. The views of all six releases built and
read back at SS and FF, and the bad cases failed on 43, 43, 42, 44, 42 and
42 items for releases 1.0 to 3.1. The LEFs of releases 1.1 to 2.1 equal
release 1.0's, and release 3.1's equals release 3.0's (``cmp``).
``make cfg-window`` passed for releases 1.1 to 3.1.

4. Timing and other figures
===========================

The main figures of releases 3.1 and 3.0 are given below, from this run.
Those of releases 1.0 to 2.1 are within the 2% of their rows that the
record check held them to. Timing rests on the SRAMs' typical-only
Liberty, derated by 10%, and power and IR drop on their typical power, so
those figures are estimates.

=============================  ====================  ====================
Figure                         Release 3.1           Release 3.0
=============================  ====================  ====================
setup WNS, func / shift, SS    +70.6 / +639.7 ps     +70.6 / +641.4 ps
hold WNS, func, SS / FF        +28.8 / +10.3 ps      +28.8 / +10.3 ps
power at the workload, TT      66.39 mW              66.47 mW
standard cells                 31.76 mW              31.79 mW
static IR drop, VDD / VSS      1.07% / 1.04%         1.07% / 1.04%
die                            17,996 um2            17,996 um2
standard-cell area             8,290 um2             8,290 um2
placed cells                   52,259                52,259
registers                      10,934                10,933
wire length                    472,786 um            472,742 um
vias                           642,277               642,232
router violations              0                     0
DRC markers beyond stock       0                     0
equivalence, synthesis         all proved            all proved
equivalence, RTL               10 of 34,846 points   all proved
                               on random runs
coverage, lines / branches     99.5% / 99.2%         99.5% / 99.2%
mutants, all / control         29 of 30, 16 of 20    29 of 30, 17 of 20
OTUC4 frame, stalls            956, 0                956, 0
[frozen]                       0 of 7 against 3.0    0 of 2 against 1.0
cells added / removed /        0 / 0 / 0 / 0, 17     -
moved / resized, nets
rerouted
=============================  ====================  ====================

Sign-off's rtl check on release 3.1 is not a full proof: 10 of its 34,846
compare points (registers of the frame tracker, such as
u_compactor.u_tracker.pad_wait_q[3] and total_q[0]) rest on 64 random runs
of 20,000 cycles with no difference, and it passed with that note. Its
equiv check proved every register and output of the layout against a
fresh synthesis of the same RTL. In the release run of commit 03a9151 the
rtl check gave no such note and proved every point. Mutant 102 survived on release 3.1 and
was caught on release 3.0 (*RXDF verification*, section 7).

5. Not run
==========

The pictures are those of runs release-1.0, grade-c, power-b and
narrow-f, and were not drawn again; release 3.1's change does not show at
the block's scale. ``make power-census`` was not run. The project's own
equivalence tool was not run on release 3.1's netlist. Commit c88bccb,
made after this run, changes release 3.1's bench only; its sign-off is
given in section 1, and it was not rebuilt with ``make signoff`` as a
whole.
