.. ----------------------------------------------------------------------------
.. signoff_release_2_1.rst : make signoff and make views of four releases
.. ----------------------------------------------------------------------------

==================================
Release run ``release-2.1``
==================================

1. Run
======

Commit 3615ab6 was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with five commands::

    make signoff
    make views check-views check-views-bad
    make views check-views check-views-bad LAYOUT=base
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25lp

``make signoff`` made the patched sources of releases 1.1 and 2.1, built
release 1.0's layout with its ECO at eight threads beside the two grades'
layouts, one after the other at six threads, and ran the project's own
checks on the four layouts. It then ran ``signoff run`` on the four
configurations without ``--record``, in two lanes side by side at seven
cores each (releases 1.0 then 2.0, and 1.1 then 2.1), so that each was held
to its rows of runs/signoff.csv. All 28 own checks passed, and the verdicts
were:

::

   SIGNOFF PASS rxdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_1g25lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rxdf and rxdf_eco rows of runs/signoff.csv are those of runs release-1.0
and eco (b), the rxdf_1g25 rows those of run grade-c and the rxdf_1g25lp
rows those of run power-b (*Run record: release 2.1 power recovery*), all
committed before this run. The record check passed 17 of 17 items for each
of the first three configurations and 18 of 18 for release 2.1, whose rows
include the standard-cell power.

The final DEFs of releases 1.0, 1.1 and 2.0 are byte for byte those of run
release-2.0, and release 2.1's that of run power-b, so the layouts that were
recorded are the ones signed off here. ``make signoff`` took 161 minutes: 11 for the layouts and the own checks,
and 150 for the sign-off runs. Lane one ran release 1.0 (49 minutes) then
release 2.0 (80), lane two release 1.1 (72) then release 2.1 (79). At seven
cores each, every run took longer than in run release-2.0 at fifteen (32,
44 and 47 minutes), since much of a run waits on single-threaded compiles
of the bench. The memory in use on the machine stayed under 28 GB of 47,
with a CI run beside the last runs. The views with their
read-back ran in the same checkout beside the sign-off runs. CI (.ci/run,
empty HOME) passed 9 of 9 steps on clean clones of commit 90fe421 (19 min
32 s, beside run power-b's sign-off) and of commit ea0411d (20 min 19 s,
after this run). The commits between them and 3615ab6 change only records,
documents and the committed figures of runs/signoff.csv, which CI does not
read. The commits after 3615ab6 change
only documents and records. ``signoff run --release`` was not run, because
tb/pending is not empty.

2. Own checks
=============

The checks of ``make signoff`` and of the views are listed below with their
main line. Releases 1.0 and 1.1 share their placement, trees and chains, so
their layout checks give the same figures.

+-----------------+-------------------------------+-------------------------------+-------------------------------+
| Check           | Releases 1.0 and 1.1          | Release 2.0                   | Release 2.1                   |
+=================+===============================+===============================+===============================+
| xcheck          | none unknown after reset, on  | none unknown after reset, on  | none unknown after reset, on  |
|                 | rtl/ and the 1.1 sources      | the 1.1 sources               | the 2.1 sources               |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-floorplan | 52.01%, 4.000:1, pins,        | 52.09%, 4.000:1, pins,        | 52.15%, 4.000:1, pins,        |
|                 | macros, 16 chains, M2 to M7   | macros, 16 chains, M2 to M7   | macros, 16 chains, M2 to M7   |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-clocks    | insertion 231.2 / 276.8 /     | insertion 235.5 / 271.2 /     | insertion 296.3 / 311.3 /     |
|                 | 226.0 ps, skew 17.6 / 33.9 /  | 228.8 ps, skew 21.3 / 28.6 /  | 278.2 ps, skew 28.2 / 32.5 /  |
|                 | 7.1 ps, offsets -38.5 to      | 6.0 ps, offsets -31.3 to      | 3.7 ps, offsets -39.8 to      |
|                 | -42.0 ps                      | -34.6 ps                      | -41.3 ps                      |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-holdfix   | 3.05%                         | 2.98%                         | 3.70%                         |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-vt        | SLVT 3.29%                    | SLVT 3.22%                    | SLVT 1.01%                    |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-scan      | 16 chains shift as sent       | 16 chains shift as sent       | 16 chains shift as sent       |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| census          | 2,441 hold buffers            | 2,435 hold buffers            | 3,100 hold buffers            |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-views     | 40 of 40 at SS and FF, each   | 40 of 40 at SS and FF         | 40 of 40 at SS and FF         |
|                 | release                       |                               |                               |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-views-bad | fails on 43 items             | fails on 42 items             | fails on 44 items             |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-lef       | -                             | 1,185 pins, size and order    | 1,185 pins, size and order    |
|                 |                               | as release 1.0's              | as release 1.0's              |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| check-lef-bad   | -                             | fails on a moved pin          | fails on a moved pin          |
+-----------------+-------------------------------+-------------------------------+-------------------------------+
| cfg-window, FF  | -                             | 23.8 ps early to 34.6 ps late | 26.7 ps early to 32.2 ps late |
+-----------------+-------------------------------+-------------------------------+-------------------------------+

3. Timing
=========

The worst slack of each release's sign-off is given below. Timing rests on
the SRAMs' typical-only Liberty, derated by 10%, so the macro paths are
estimates.

=====  ======  =====  ===========  ===========  ===========  ===========
Mode   Corner  Check  Release 1.0  Release 1.1  Release 2.0  Release 2.1
=====  ======  =====  ===========  ===========  ===========  ===========
func   SS      setup  +119.0 ps    +119.0 ps    +58.0 ps     +68.2 ps
func   SS      hold   +25.1 ps     +25.1 ps     +30.8 ps     +27.3 ps
func   FF      hold   +9.6 ps      +9.6 ps      +9.8 ps      +9.6 ps
shift  SS      setup  +721.3 ps    +734.8 ps    +616.8 ps    +637.5 ps
shift  FF      hold   +9.7 ps      +9.7 ps      +11.0 ps     +9.6 ps
=====  ======  =====  ===========  ===========  ===========  ===========

4. Other figures
================

The run's other main figures are listed below.

=========================  ============  ============  ============  ============
Figure                     Release 1.0   Release 1.1   Release 2.0   Release 2.1
=========================  ============  ============  ============  ============
power, workload (est.)     92.2 mW       92.1 mW       98.3 mW       66.9 mW
standard-cell power        -             -             35.4 mW       32.2 mW
power at SS / FF (census)  -             -             93.7 / 109.3  61.8 / 76.6
static IR drop (est.)      1.40%         1.40%         1.48%         1.01%
router violations          0             0             0             0
DRC markers beyond stock   0             0             0             0
coverage, lines            99.6%         99.6%         99.6%         99.5%
coverage, branches         99.5%         99.5%         99.5%         99.2%
mutants, all               29 of 30      29 of 30      29 of 30      29 of 30
mutants, control           16 of 20      17 of 20      17 of 20      17 of 20
OTUC4 frame, stalls        956, 0        956, 0        956, 0        956, 0
[frozen] against 1.0       -             0 of 7        0 of 4        0 of 4
east-zone overflow         16 edges      16 edges      15 edges      22 edges
placed cells               50,793        50,793        50,799        51,699
=========================  ============  ============  ============  ============

5. Not run
==========

``signoff run --release`` was not run. ``make congestion-edges`` ran on
this run's layouts of releases 1.0, 2.0 and 2.1 (16, 15 and 22 east-zone
edges, over by 16, 16 and 22 tracks, none in the west zone). ``make
power-census`` ran on this run's sign-off folders of releases 2.0 and 2.1,
and gave 98.314 and 66.884 mW at TT, each within 0.01% of sign-off, with
every gated register file clock of release 2.1 within 2% of its enable.
The pictures are those of runs release-1.0, grade-c and power-b, and were
not drawn again. CI was not run on commit 3615ab6 itself.
