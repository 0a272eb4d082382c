.. ----------------------------------------------------------------------------
.. signoff_release_3_0.rst : make signoff and make views of five releases
.. ----------------------------------------------------------------------------

==================================
Release run ``release-3.0``
==================================

1. Run
======

Commit a4b7683 was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with six commands::

    make signoff
    make views check-views check-views-bad LAYOUT=base
    make views check-views check-views-bad check-lef check-lef-bad cfg-window
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25lp
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25n

``make signoff`` made the patched sources, built release 1.0's layout with
its ECO at eight threads beside the three later layouts, one after the
other at six threads, and ran the project's own checks on the five layouts.
It then ran ``signoff run`` on the five configurations without
``--record``, as a pool of three runs at a time at five cores each, longest
first (releases 2.1, 3.0 and 2.0, then 1.1 and 1.0 as places came free),
so that each was held to its rows of runs/signoff.csv. All 36 own checks
passed, and the verdicts were:

::

   SIGNOFF PASS rxdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25n: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each release to its rows of runs/signoff.csv: those
of runs release-1.0, eco (b), grade-c, power-b and narrow-f, all committed
before this run. It passed every item (17, 17, 17, 18 and 18).

The final DEFs of releases 1.0, 1.1, 2.0 and 2.1 are byte for byte those of
run release-2.1, and release 3.0's that of run narrow-f, whose sign-off
figures were recorded in runs/signoff.csv before this run (*Run record:
release 3.0, the narrow die*). The netlists of releases 1.0 and 2.1 are
also the same.

2. Time
=======

``make signoff`` took 203 minutes: 15 for the layouts and the own
checks, and 188 for the five sign-off runs. Releases 2.1, 3.0 and 2.0
ran side by side from the start and took 100, 100 and 96 minutes.
Release 1.1 then took 92 minutes and release 1.0 58, beside each other.

The arrangement was chosen from what release-2.1 measured. There the two
lanes at seven cores ran four sign-offs in 150 minutes, each run 49 to 80
minutes, and every run took longer than alone at fifteen cores (32 to 47
minutes on run release-2.0), because most of a run waits on single-threaded
bench compiles, simulations and timing runs. The machine's load stayed
near 11 of 15 cores in this run's pool (mean of samples every 30 s, with CI
beside it for 19 minutes), so a run uses few cores for most of its time and
more runs side by side finish sooner. Memory sets the bound: three runs
peaked at 38.9 GB of 47 in use (with CI beside them), and with the views
built beside them at 45.0 GB, so a fourth run could not be added safely.
Five runs in two lanes at release-2.1's times per run would take about 200
minutes, and one after the other at fifteen cores about 225; that was
estimated, not run. The pool of three took 188, so it gained about 13
minutes on the best two-lane estimate, and most of the time now goes to
the slowest run of each pair of stages rather than to waiting for a lane.

3. Own checks
=============

The checks of ``make signoff`` and of the views are listed below with their
main line for release 3.0. Those of releases 1.0 to 2.1 gave the figures of
run release-2.1, on the same layouts.

+-------------------+--------------------------------------------------------------+
| Check             | Release 3.0                                                  |
+===================+==============================================================+
| xcheck            | none unknown after reset, on the 2.1 sources                 |
+-------------------+--------------------------------------------------------------+
| check-floorplan   | 62.17% against 62.1%, 247.320 x 72.765 um, pins and their    |
|                   | order, macros, 16 chains, M2 to M7, 29 spare clusters, 1.36% |
|                   | of the placed cells' area, 25.0 um reach                     |
+-------------------+--------------------------------------------------------------+
| check-clocks      | insertion 248.5 / 285.8 / 242.5 ps, skew 26.2 / 34.3 / 4.0   |
|                   | ps, offsets -43.4 to -45.9 ps                                |
+-------------------+--------------------------------------------------------------+
| check-holdfix     | 3.36%                                                        |
+-------------------+--------------------------------------------------------------+
| check-vt          | SLVT 1.22%                                                   |
+-------------------+--------------------------------------------------------------+
| check-scan        | 16 chains shift as sent                                      |
+-------------------+--------------------------------------------------------------+
| census            | 2,816 hold buffers, 870 spare cells                          |
+-------------------+--------------------------------------------------------------+
| spare-cells       | 754 spares and 116 tie cells, all unused                     |
+-------------------+--------------------------------------------------------------+
| check-views       | 40 of 40 at SS (largest difference 3.4 ps) and at FF (2.1    |
|                   | ps)                                                          |
+-------------------+--------------------------------------------------------------+
| check-views-bad   | fails on 42 items                                            |
+-------------------+--------------------------------------------------------------+
| check-lef         | 1,185 pins with release 1.0's names, layers, edges and order |
|                   | along each edge; size and 1,038 positions new by design      |
+-------------------+--------------------------------------------------------------+
| check-lef-bad     | fails on two stream pins swapped                             |
+-------------------+--------------------------------------------------------------+
| cfg-window, FF    | 22.9 ps early to 37.7 ps late                                |
+-------------------+--------------------------------------------------------------+
| congestion-edges  | the final global route overflowed no edge                    |
+-------------------+--------------------------------------------------------------+

The views of release 3.0 did not build in this run: the views script of
commit a4b7683 followed the tied scan inputs of the spare flops to their
tie cells and stopped (FLW-0963). Commit 361c436 leaves the spare flops out
of the chain map, and the views and their checks above were built with it
in the working checkout, from a layout with the same final DEF. The views
of releases 1.0 to 2.1 built and read back in this checkout as in run
release-2.1, at SS and FF each, with the bad cases failing on 43, 43, 42
and 44 items and the LEFs of releases 1.1 to 2.1 equal to release 1.0's.
Release 1.0's read-back was started by hand beside the sign-off runs,
since the run's script had left it out. ``make cfg-window`` ran for
releases 1.1 to 2.1, and ``make
congestion-edges`` gave 16, 15 and 22 east-zone edges for releases 1.0,
2.0 and 2.1, as their pending rows state. ``make check-floorplan-bad``
failed on the bad layout, also against release 3.0's outline and spare
cells, and ``make spare-cells-bad`` on the spare with an open input.

4. Timing and other figures
===========================

The main figures of release 3.0 are given below. Those of releases 1.0 to
2.1 are run release-2.1's, on the same layouts, within the 2% of their
rows of runs/signoff.csv that the record check held them to. Timing rests
on the SRAMs' typical-only Liberty, derated by 10%, and power and IR drop
on their typical power, so those figures are estimates.

=============================  ====================  ====================
Figure                         Release 3.0           Release 2.1
=============================  ====================  ====================
setup WNS, func / shift, SS    +70.6 / +641.4 ps     +68.2 / +637.5 ps
hold WNS, func, SS / FF        +28.8 / +10.3 ps      +27.3 / +9.6 ps
power at the workload, TT      66.47 mW              66.88 mW
standard cells                 31.79 mW              32.22 mW
static IR drop, VDD / VSS      1.07% / 1.04%         1.01% / 0.96%
die                            17,996 um2            21,179 um2
standard-cell area             8,290 um2             8,229 um2
placed cells                   52,259                51,699
wire length                    472,742 um            522,725 um
router violations              0                     0
DRC markers beyond stock       0                     0
coverage, lines / branches     99.5% / 99.2%         99.5% / 99.2%
mutants, all / control         29 of 30, 17 of 20    29 of 30, 17 of 20
OTUC4 frame, stalls            956, 0                956, 0
[frozen] against 1.0           0 of 2 (ports, pin    0 of 4
                               order)
east-zone overflow             none                  22 edges
=============================  ====================  ====================

5. Not run
==========

``signoff run --release`` was not run, because tb/pending is not empty
(the east-zone rows of releases 1.0 to 2.1). ``make power-census`` of this
checkout stops on release 3.0's spare cells (929 drivers without
parasitics), and the census of release 3.0 was run from commit d294555 on
run narrow-f's recorded sign-off data (*Run record: release 3.0, the narrow
die*, section 6). The pictures are those of runs release-1.0, grade-c,
power-b and narrow-f, and were not drawn again. CI was not run on commit
a4b7683 itself, but on 040a40b before it and 1d3011a after it. They differ
from it in two unused variables of the spare cell script, the recorded
rows of runs/signoff.csv, the views and census scripts, one message of the
Makefile and documents.
