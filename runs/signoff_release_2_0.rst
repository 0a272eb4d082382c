.. ----------------------------------------------------------------------------
.. signoff_release_2_0.rst : make signoff and make views of three releases
.. ----------------------------------------------------------------------------

==================================
Release run ``release-2.0``
==================================

1. Run
======

Commit 70a2c43 was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with five commands::

    make signoff
    make views check-views check-views-bad
    make views check-views check-views-bad LAYOUT=base
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25
    make cfg-window

``make signoff`` made release 1.1's patched sources, built release 1.0's
layout with its ECO at eight threads beside the grade's layout at six, ran
the project's own checks on the three layouts, then ``signoff run`` on the
three configurations without ``--record``, so that each was held to its rows
of runs/signoff.csv. All 21 own checks passed, and the verdicts were:

::

   SIGNOFF PASS rxdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rxdf and rxdf_eco rows of runs/signoff.csv are those of runs release-1.0
and eco (b), and the rxdf_1g25 rows those of run grade-c (*Run record: the
1.25 GHz grade*), all committed before this run. The record check passed 17
of 17 items for each configuration, and every figure of the own checks below
equals that of the run that recorded it. The final DEFs of those earlier
runs were not kept, so they were not compared byte for byte. ``make
signoff`` took 133 minutes: 8 for the two layouts side by side, 1.5 for the
own checks, and 123 for the three sign-off runs, one after the other (32, 44
and 47 minutes). The views with their read-back took 4 more minutes. A CI
run of the same commit ran on the same machine during the first sign-off
run, and passed 8 of 8 steps in 21 min 40 s. The commits after 70a2c43
change only documents and records. ``signoff run --release`` was not run,
because tb/pending is not empty.

2. Own checks
=============

The checks of ``make signoff`` and of the views are listed below with their
main line, for releases 1.0, 1.1 and 2.0. Releases 1.0 and 1.1 share their
placement, trees and chains, so their layout checks give the same figures.

+-----------------+--------------------------------------------+--------------------------------------------+
| Check           | Releases 1.0 and 1.1                       | Release 2.0                                |
+=================+============================================+============================================+
| xcheck          | no control output unknown after reset, on  | no control output unknown after reset, on  |
|                 | rtl/ and on the patched sources            | the patched sources                        |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-floorplan | utilization 52.01%, outline 4.000:1, pins, | utilization 52.09%, outline 4.000:1, pins, |
|                 | macros, 16 chains, layers M2 to M7         | macros, 16 chains, layers M2 to M7         |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-clocks    | insertion 231.2 / 276.8 / 226.0 ps, skew   | insertion 235.5 / 271.2 / 228.8 ps, skew   |
|                 | 17.6 / 33.9 / 7.1 ps, offsets -38.5 to     | 21.3 / 28.6 / 6.0 ps, offsets -31.3 to     |
|                 | -42.0 ps                                   | -34.6 ps                                   |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-holdfix   | 3.05% of standard-cell area                | 2.98% of standard-cell area                |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-vt        | SLVT 3.29% of cells                        | SLVT 3.22% of cells                        |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-scan      | 16 chains shift as sent                    | 16 chains shift as sent                    |
+-----------------+--------------------------------------------+--------------------------------------------+
| census          | 2,441 hold buffers, 50,793 placed cells    | 2,435 hold buffers, 50,799 placed cells    |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-views     | 40 of 40 at SS and at FF, each release     | 40 of 40 at SS and at FF                   |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-views-bad | FF model at SS fails on 43 items           | FF model at SS fails on 42 items           |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-lef       | -                                          | name, size, 1,185 pins and pin order as    |
|                 |                                            | release 1.0's                              |
+-----------------+--------------------------------------------+--------------------------------------------+
| check-lef-bad   | -                                          | fails on a pin moved by 72 nm              |
+-----------------+--------------------------------------------+--------------------------------------------+
| cfg-window      | 18.2 ps early to 38.3 ps late at FF        | 23.8 ps early to 34.6 ps late at FF        |
|                 | (release 1.1)                              |                                            |
+-----------------+--------------------------------------------+--------------------------------------------+

3. Timing
=========

The worst slack of each release's sign-off is given below. Timing rests on
the SRAMs' typical-only Liberty, derated by 10%, so the macro paths are
estimates. Releases 1.0 and 1.1 run clk_dsp at 888.8 ps, release 2.0 at
800 ps.

=====  ======  =====  ===========  ===========  ===========
Mode   Corner  Check  Release 1.0  Release 1.1  Release 2.0
=====  ======  =====  ===========  ===========  ===========
func   SS      setup  +119.0 ps    +119.0 ps    +58.0 ps
func   FF      hold   +9.6 ps      +9.6 ps      +9.8 ps
shift  SS      setup  +721.3 ps    +734.8 ps    +616.8 ps
shift  FF      hold   +9.7 ps      +9.7 ps      +11.0 ps
=====  ======  =====  ===========  ===========  ===========

4. Other figures
================

The run's other main figures are listed below.

=========================  ==================  ==================  ==================
Figure                     Release 1.0         Release 1.1         Release 2.0
=========================  ==================  ==================  ==================
static IR drop (est.)      1.40% (9.8 mV)      1.40% (9.8 mV)      1.48% (10.4 mV)
power, workload (est.)     92.2 mW             92.1 mW             98.3 mW
router violations          0                   0                   0
DRC markers beyond stock   0                   0                   0
coverage, lines, branches  99.6%, 99.5%        99.6%, 99.5%        99.6%, 99.5%
mutants, all, control      29 of 30, 16 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
OTUC4 frame, input stalls  956 cycles, 0       956 cycles, 0       956 cycles, 0
[frozen] against 1.0       -                   0 changes in 7      0 changes in 4
east-zone overflow         16 edges, 16        16 edges, 16        15 edges, 16
                           tracks              tracks              tracks
=========================  ==================  ==================  ==================

5. Not run
==========

``signoff run --release`` was not run. ``make congestion-edges`` was run
on a copy of this run's grade layout and gave grade-c's 15 east-zone edges,
16 tracks over, and none in the west zone. It was not run on release 1.0's
layout. The pictures are those of runs release-1.0 and grade-c, and were not
drawn again.
