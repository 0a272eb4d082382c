.. ----------------------------------------------------------------------------
.. signoff_release_3_2.rst : make signoff and make views of release 3.2
.. ----------------------------------------------------------------------------

==================================
Release run ``release-3.2``
==================================

1. Run release-3.2b
===================

Commit 6423668 was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with ``make signoff`` in 36 minutes. It made
the patched sources and built release 3.0's and release 3.2's layouts side
by side in under 3 minutes. Release 3.0's final DEF is byte for byte that
of run release-3.1 (sha256 5d3a509e...), and release 3.2's that of run
repair-c (dbab9368...). All 8 own checks passed on release 3.2's layout:

::

   ==== xcheck (1g25r): passed          XCHECK PASS: no control output unknown after reset
   ==== check-floorplan (1g25r): passed starting utilization 62.20%, outline 247.320 x 72.765 um
   ==== check-clocks (1g25r): passed    insertion 264.5 / 288.6 / 258.4 ps, skew 35.0 / 33.2 / 4.7 ps
   ==== check-holdfix (1g25r): passed   hold-fix area 3.95% of standard-cell area, limit 8%
   ==== check-vt (1g25r): passed        SLVT share 0.82% of cells, limit 35%
   ==== check-scan (1g25r): passed      16 chains shift as sent, chain 0 205 flops
   ==== census (1g25r): passed          3466 hold buffers, 270.5 um2, in 10 classes
   ==== spare-cells (1g25r): passed     754 spares, 754 unused, 0 faults

The sign-off run (``signoff run signoff/rxdf_1g25r.toml -j 14 --record``,
since runs/signoff.csv had no rows for release 3.2) took 29 minutes and
ended::

   PASS  coverage     3 of 3 items passed, 1146 s
   PASS  bench        17 of 17 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1583 s
   PASS  ir           2 of 2 items passed, 1596 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdf_1g25r: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 16 rows are committed in ccaf487. Its figures, listed below, equal
those of the trial run on repair-c (*Run record: release 3.2 (repaired)*).

=============================  ======================================
Figure                         Run release-3.2b
=============================  ======================================
Setup, func and shift, SS      +64.6 ps, +618.4 ps
Hold, FF and SS                +3.9 ps, +28.1 ps
Power at TT, standard cells    66.44 mW, 31.81 mW (est.)
Static IR drop                 1.07%, 7.5 mV (est.)
Coverage, lines and branches   99.47%, 99.23%
Mutants, all and control       29 of 30, 17 of 20
Survivors                      14, 90, 92, 104
Placed cells, cell area        52,871, 8,326.5 um2
Bench                          17 of 17; OTUC4 frame 956 cycles, 0 stalls
=============================  ======================================

The checkout was then updated to commit ccaf487, which adds those rows,
and ``signoff run signoff/rxdf_1g25r.toml --release -j 8`` ran on the same
layouts in 42 minutes, beside CI and the views::

   PASS  mutants      2 of 2 items passed, 2482 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxdf_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views of release 3.0, then those of release 3.2, were built in the
same checkout with the README's other two commands, as in run release-3.2's
checkout, with the same results. The models matched the block on 40 of 40
arcs within 5 ps at SS and at FF, with s_axil_awready bound by its driver
shared with s_axil_wready, and the FF model read at SS failed on 43 items,
as it must. The LEF equals release 3.0's in name, size, 1,185 pin names,
pin shapes and order, and a LEF with a moved pin fails. The clk_cfg window
is 56.5 ps early to 80.1 ps late at SS and 24.8 to 31.3 ps at FF.

``make power-census power-census-bad VARIANT=1g25r
POWER_RUN=build/signoff/release`` then read the --release run's files at
commit d328d93. It gave 66.443 mW at TT, equal to sign-off's, 61.412 mW at
SS and 76.074 mW at FF, with 99.19% of the pins annotated, and 0.658 mW of
standard-cell leakage at SS and 100 C (the macros' 1.289 mW comes from
their typical Liberty). The 870 spare cells take 0.165 mW. Its three bad
inputs failed, as they must.

2. Run release-3.2
==================

Commit 1b34def, built the same way, passed its layouts and 8 own checks
with the same results, but its sign-off run failed on the bench's compile:
bench and coverage stopped with "make had not finished after 60 minutes"
after 19 checks had passed (lock to sdc). CI on the same commit stopped the
same way. Two more attempts gave no verdict: the same checkout with the
time-outs doubled (commit fe16f81) was still compiling after 75 minutes
when the working session ended, and a clean checkout of b371328 was stopped
after 92 minutes of compiling, once the change below had been seen to
compile in 5.

Cause. The simulator that sign-off runs copies every task into the one C++
coroutine of the bench's main sequence. The two new tests, with their
counter checks, and the loop that ran a run's colon-separated tests took
that coroutine from about 235,000 lines of C++ (release 3.1) to 258,000,
and the compile from about 25 minutes to over an hour. The counter check,
some 3,000 lines once its register reads are copied in, is called 49
times.

Fix, commit 1f48b6e. The counter check runs in a process of its own,
which each caller waits on, and the tests that may follow the first of a
run are run after it in a fixed order, with no loop around the tests.
The coroutine fell to 67,000 lines:

==========================================  ================  ================
Bench form (sign-off's command line)        Coroutine, lines  Compile
==========================================  ================  ================
Run release-3.2's bench                     258,000           over 92 min
Fixed test order only                       234,000           66 min
Counter check in its own process only       74,000            10 min 13 s
Both (commit 1f48b6e)                       67,000            4 min 51 s
==========================================  ================  ================

In the simulator the 12 runs of the fixed bench print the same NOTE lines
as before, and on release 3.1's RTL the two runs with the new tests fail as
before. A copy that starts two counter checks at once fails. Commit
6423668 then gave release 3.2's configuration the default time-outs again.

3. Not run
==========

The earlier releases were not rebuilt. Their sign-off stands from run
release-3.1 at commit a674abd, and their build and ECO stages run at
commit 011dad6.
