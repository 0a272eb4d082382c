.. ----------------------------------------------------------------------------
.. signoff_release_3_2.rst : make signoff and make views of release 3.2
.. ----------------------------------------------------------------------------

==================================
Release run ``release-3.2``
==================================

1. Run
======

Commit 1b34def was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with the three commands of the README's
release 3.2 section::

    make signoff
    make views VARIANT=1g25n
    make views check-views check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25r

``make signoff`` made the patched sources and built release 3.0's and
release 3.2's layouts side by side in under 3 minutes. Release 3.0's final
DEF is byte for byte that of run release-3.1 (sha256 5d3a509e...), and
release 3.2's that of run repair-c (dbab9368...). All 8 own checks passed
on release 3.2's layout:

::

   ==== xcheck (1g25r): passed          XCHECK PASS: no control output unknown after reset
   ==== check-floorplan (1g25r): passed starting utilization 62.20%, outline 247.320 x 72.765 um
   ==== check-clocks (1g25r): passed    insertion 264.5 / 288.6 / 258.4 ps, skew 35.0 / 33.2 / 4.7 ps
   ==== check-holdfix (1g25r): passed   hold-fix area 3.95% of standard-cell area, limit 8%
   ==== check-vt (1g25r): passed        SLVT share 0.82% of cells, limit 35%
   ==== check-scan (1g25r): passed      16 chains shift as sent, chain 0 205 flops
   ==== census (1g25r): passed          3466 hold buffers, 270.5 um2, in 10 classes
   ==== spare-cells (1g25r): passed     754 spares, 754 unused, 0 faults

Its sign-off run then failed on the bench's compile, not on a check of the
design: bench and coverage stopped with "make had not finished after 60
minutes", after 19 checks had passed (lock to sdc), and the run was stopped
with the others still waiting on the same compile. The bench's main sequence compiles to one C++ function,
and the two new tests made it longer than the default time-out allows. CI
on the same commit stopped the same way. Commit fe16f81 doubles the
time-outs of release 3.2's configuration (``patience = 2``), and the same
checkout, updated to that commit, which changes only that file, ran
``signoff run signoff/rxdf_1g25r.toml -j 14 --record`` again on the layouts
that make signoff had built.

That run had passed 19 checks (lock, placement, grid, size, structure,
macros, crossings, design, frozen, equiv, electrical, parasitics, corners,
slack, lvs, clocks, exceptions, constrained, sdc), with none failed, and the
bench's compile had run for 65 minutes, when this record was written at
17:28. The bench, coverage, gate-level simulation, mutants, rtl, power, ir,
drc, routing, goals and record checks were waiting on it, so release 3.2
has no sign-off verdict here and runs/signoff.csv has no rows for it. The
trial run on the same layout at commit 230b27d, with the bench's first
form (12 runs of release 3.1's bench), passed 29 checks and failed only
record, for want of rows; its figures are those of *Run record: release 3.2
(repaired)*.

The views of release 3.0, then those of release 3.2, were built in the same
checkout beside the sign-off run. The models matched the block on 40 of 40
arcs within 5 ps at SS and at FF, with s_axil_awready bound by its driver
shared with s_axil_wready, and the FF model read at SS failed on 43 items,
as it must. The LEF equals release 3.0's in name, size, 1,185 pin names,
pin shapes and order, and a LEF with a moved pin fails. The clk_cfg window
is 56.5 ps early to 80.1 ps late at SS and 24.8 to 31.3 ps at FF.

2. Not run
==========

``signoff run --release`` was not run on release 3.2: it needs the rows
that this run records, and a second whole run did not fit in the time
left. power-census was not run. The earlier releases were not rebuilt;
their sign-off stands from run release-3.1 at commit a674abd, and their
build and ECO stages run at commit 011dad6.
