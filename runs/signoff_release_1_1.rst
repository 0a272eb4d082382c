.. ----------------------------------------------------------------------------
.. signoff_release_1_1.rst : make signoff and make views of both releases
.. ----------------------------------------------------------------------------

==================================
Release run ``release-1.1``
==================================

1. Run
======

Commit 9cf7f80 was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with three commands::

    make signoff
    make views check-views check-views-bad
    make views check-views check-views-bad LAYOUT=base

``make signoff`` built the 1.0 layout from synthesis to GDS, ran the ECO on
it and applied the same change to the 1.0 netlist, ran the project's own
checks on both layouts, then ``signoff run`` on both configurations without
``--record``, so that each was held to its rows of runs/signoff.csv. Every
own check passed, and the verdicts were:

::

   SIGNOFF PASS rxdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxdf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rxdf rows of runs/signoff.csv are those of run release-1.0, and the
rxdf_eco rows those of run eco (b) (*Run record: release 1.1 ECO*), both
committed before this run, so the record check compared every main figure of
both releases with them, and passed 17 of 17 items for each. ``make
signoff`` took 99 minutes, and the views of both releases with their
read-back 5 more, on the same machine as a CI run of the same commit.
``signoff run --release`` was not run, because signoff/pending (now
tb/pending) holds the open east-zone overflow of design review R10.

2. Own checks
=============

The checks of ``make signoff`` and ``make views`` are listed below with
their main line, which was the same on both layouts but where two figures
are given (1.0, then 1.1).

=================  ==============================================================
Check              Result
=================  ==============================================================
xcheck             no control output unknown after reset, on rtl/ and on the
                   patched sources
check-floorplan    starting utilization 52.01%, outline 4.000:1, pins, macros,
                   16 chains, layers M2 to M7: all passed
check-clocks       insertion 231.2 / 276.8 / 226.0 ps (dsp / otn / cfg), skew
                   17.6 / 33.9 / 7.1 ps, write-clock offsets -38.5 to -42.0 ps
check-holdfix      3.05% of standard-cell area
check-vt           SLVT 3.29% of cells
check-scan         16 chains shift as sent
census             2,441 hold buffers in 11 classes, 50,793 placed cells
check-views        40 of 40 figures within 5 ps at SS (largest 2.9 ps) and at
                   FF (1.6 ps), for each release
check-views-bad    the FF model read at SS fails on 43 items, for each release
=================  ==============================================================

3. Timing
=========

The worst slack of each mode, corner and check is given below for both
releases. Timing rests on the SRAMs' typical-only Liberty, derated by 10%,
so the macro paths are estimates.

=====  ======  =====  ===========  ===========
Mode   Corner  Check  Release 1.0  Release 1.1
=====  ======  =====  ===========  ===========
func   SS      setup  +119.0 ps    +119.0 ps
func   SS      hold   +25.1 ps     +25.1 ps
func   TT      setup  +332.3 ps    +332.3 ps
func   TT      hold   +16.1 ps     +16.1 ps
func   FF      setup  +395.6 ps    +395.6 ps
func   FF      hold   +9.6 ps      +9.6 ps
shift  SS      setup  +721.3 ps    +734.8 ps
shift  SS      hold   +25.1 ps     +25.1 ps
shift  TT      setup  +773.7 ps    +781.7 ps
shift  TT      hold   +16.1 ps     +16.1 ps
shift  FF      setup  +802.4 ps    +807.8 ps
shift  FF      hold   +9.7 ps      +9.7 ps
=====  ======  =====  ===========  ===========

The two releases differ only in shift mode, whose worst setup path ran from
ctrl_q[1] through the inverter that the ECO took out of the otn reader's path
(*Run record: release 1.1 ECO*).

4. Other figures
================

The run's other main figures are listed below.

=========================  ==================  ==================
Figure                     Release 1.0         Release 1.1
=========================  ==================  ==================
placed cells               50,793              50,793
utilization (final)        56.3%               56.3%
static IR drop (est.)      1.40% (9.8 mV)      1.40% (9.8 mV)
power, workload (est.)     92.2 mW             92.1 mW
router violations          0                   0
DRC markers beyond stock   0                   0
wire length                523,848 um          523,866 um
coverage, lines, branches  99.6%, 99.5%        99.6%, 99.5%
mutants, all, control      29 of 30, 16 of 20  29 of 30, 17 of 20
OTUC4 frame, input stalls  956 cycles, 0       956 cycles, 0
cells added, moved         -                   0, 0
nets rerouted              -                   4
=========================  ==================  ==================

5. Not run
==========

``signoff run --release`` was not run. The congestion picture is that of the
placement, and the layout picture that of release 1.0, which the ECO's four
rerouted nets do not change at its scale.
