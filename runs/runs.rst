.. ----------------------------------------------------------------------------
.. runs.rst : table of the layout runs of rxdf
.. ----------------------------------------------------------------------------

=========
RXDF runs
=========

1. Runs
=======

The table lists every run of the flow that decided something, with its record.
Setup is judged at SS and hold at SS and FF, with 5% OCV and the clock
uncertainties. Placement runs have ideal clocks, and their setup slack is that
of clk_dsp, the worst clock. Clock tree runs give the flow's own estimate at
the end of the clock step, worst over all clocks. Sign-off runs give the
extracted timing of ``signoff run`` over both modes and all corners. Overflow
counts tracks over the global router's adjusted capacity, and DRC the
router's violations at the end of detailed routing. Area is the standard-cell
area without taps, fillers and macros.

=====================  ============  =========  =====  ==========  ============  ==========  ==========  ========
Run                    Stage         Setup WNS  TNS    Hold WNS    DRC           Overflow    Area (um2)  Timing
=====================  ============  =========  =====  ==========  ============  ==========  ==========  ========
first_placement (a)    placement     -          -      not run     not run       -           -           -
first_placement (b)    global route  +63 ps     0      not run     not run       40 tracks   10,354      flow
clock_tree (a)         clock tree    -3 ps      -5     -48 ps      not run       -           -           flow
clock_tree (b)         clock tree    +138 ps    0      +7 ps       not run       -           -           flow
clock_tree (c)         route         +90 ps     0      +10 ps      1,139         42 tracks   -           flow
clock_tree (d)         GDS           +149 ps    0      -43 ps      0             34 tracks   -           sign-off
clock_tree (e)         GDS           +157 ps    0      +9 ps       0             -           -           flow
bank_pins (a) to (e)   route         -          -      -           927 to 1,214  -           -           -
bank_pins (f)          GDS           +149 ps    0      +5 ps       0             -           -           sign-off
signoff_first (a)      GDS           +154 ps    0      +1.5 ps     120           -           8,601       sign-off
signoff_first (b)      GDS           +131 ps    0      -1.1 ps     0             -           8,615       sign-off
signoff_first (c)      GDS           +131 ps    0      +7.3 ps     0             -           8,683       sign-off
release                GDS           +131 ps    0      +7.3 ps     0             -           8,683       sign-off
tree-a                 GDS           +118 ps    0      -21.8 ps    0             31 tracks   8,240       sign-off
tree-b                 GDS           +138 ps    0      +10.1 ps    0             48 tracks   8,184       sign-off
tree-c                 GDS           +145 ps    0      +8.5 ps     0             40 tracks   8,170       sign-off
east attempts 1 to 3   global route  -          -      -           -             see record  -           flow
tree-d                 GDS           +119 ps    0      +9.6 ps     0             16 tracks   8,205       sign-off
views                  GDS           -          -      -           -             -           -           read-back
release-1.0            GDS           +119 ps    0      +9.6 ps     0             16 tracks   8,235       sign-off
eco (a)                ECO           -          -      -           -             -           -           -
eco (b)                GDS           +119 ps    0      +9.6 ps     0             16 tracks   8,235       sign-off
release-1.1            GDS           +119 ps    0      +9.6 ps     0             16 tracks   8,235       sign-off
grade-a                GDS           +66 ps     0      +9.0 ps     0             23 tracks   8,226       sign-off
grade-m6               GDS           -          -      -           0             16 tracks   -           -
grade-b                GDS           +50 ps     0      +10.0 ps    0             8 tracks    8,179       flow
wdata moves (3)        global route  -          -      -           -             see record  -           flow
grade-c                GDS           +58 ps     0      +9.8 ps     0             16 tracks   8,237       sign-off
release-2.0            GDS           +58 ps     0      +9.8 ps     0             16 tracks   8,237       sign-off
power-a                GDS           +44 ps     0      +10.0 ps    0             -           -           flow
power-gates            GDS           +41 ps     0      +9.3 ps     0             -           8,184       flow
power-b                GDS           +68 ps     0      +9.6 ps     0             22 tracks   8,199       sign-off
release-2.1            GDS           +68 ps     0      +9.6 ps     0             22 tracks   8,229       sign-off
narrow-a               global route  +58 ps     0      not run     not run       251 tracks  -           flow
narrow-b               global route  -          -      not run     not run       524 tracks  -           flow
narrow-c               global route  +58 ps     0      not run     not run       0           -           flow
narrow-d               GDS           +44 ps     0      +9.9 ps     0             0           -           sign-off
narrow-e               GDS           +49 ps     0      +10.3 ps    0             0           -           sign-off
narrow-f               GDS           +71 ps     0      +10.3 ps    0             0           8,290       sign-off
release-3.0            GDS           +71 ps     0      +10.3 ps    0             0           8,290       sign-off
spares-a               ECO           +71 ps     0      +10.3 ps    0             0           8,290       sign-off
release-3.1            GDS           +71 ps     0      +10.3 ps    0             0           8,290       sign-off
repair-a               route         -          -      not run     not run       -           -           -
repair-b               route         -          -      not run     not run       -           -           -
repair-c               GDS           +65 ps     0      +3.9 ps     0             2 tracks    8,327       sign-off
release-3.2            GDS           +65 ps     0      +3.9 ps     0             2 tracks    8,327       sign-off
release-3.2b           GDS           +65 ps     0      +3.9 ps     0             2 tracks    8,327       sign-off
release-3.2c           GDS           +65 ps     0      +3.9 ps     0             2 tracks    8,327       sign-off
=====================  ============  =========  =====  ==========  ============  ==========  ==========  ========

Run (a) of the first placement stopped in the scan step and gave no figures.
The overflow of its run (b) lies on 37 gcell edges. Clock tree (a) stopped its
hold repair at the buffer limit with misses left. Clock tree (c) and bank pins
(a) to (e) were left with router violations at the banks' pins, and no timing
was run on them. The sign-off runs (a) to (c) are the whole runs of the first
sign-off record, and DRC there is the sign-off deck's count. Run (c) is the
final layout, whose clock offsets were trimmed and hold repaired on the
extracted layout after detailed routing.

The tree runs rebuilt the clock trees and the scan order (*Run record:
clock insertion and hold*). Their sign-off figures come from the slack,
electrical and clocks checks alone, and their overflow is that of the final
global route after the repair. Run tree-a failed hold at FF, because the
planned offsets stayed set as latencies, and run tree-b failed the clock
slew of 24 register clock pins. The east-zone attempts are given in *Run
record: east-zone overflow of the global route*, and run views in
*Hand-off views read back*. Run release-1.0 is the clean-checkout build of
release 1.0 (*Release run release-1.0*).

The ECO runs made release 1.1 on the routed 1.0 layout (*Run record:
release 1.1 ECO*). Run eco (a), which added an AND2 gate, stopped in its
script before routing, and eco (b) is the metal-only change that was kept,
whose overflow is release 1.0's, since its incremental route added none.
Run release-1.1 is the clean-checkout build of both releases (*Release run
release-1.1*), and its figures are those of the ECO layout. Release 1.0's
figures in that run equal those of run release-1.0.

The grade runs built the 1.25 GHz grade as the flow variant 1g25 (*Run
record: the 1.25 GHz grade*), at clk_dsp 800 ps. Run grade-a sized its own
outline and was timed by sign-off's slack, electrical and clock checks only.
Run grade-m6 halved the M6 straps over the macro row, and its IR drop was
judged by the flow's own analysis. Run grade-b, whose core was given 0.27 um
off release 1.0's, was stopped before sign-off, and its figures are the
clock step's estimate. The three write-data runs are global routes of
grade-b's clock-tree database. Run grade-c is the grade's kept layout, whose
three router violations left after the hold repair were cleared by the route
fix stage, so DRC counts the end of that stage. Run release-2.0 is the
clean-checkout build of all three releases (*Release run release-2.0*), and
its figures are those of the grade. Releases 1.0 and 1.1 gave the figures of
runs release-1.0 and release-1.1 again.

The power runs built release 2.1 as the flow variant 1g25lp (*Run record:
release 2.1 power recovery*) and were each judged by sign-off's power check.
Run power-a, with the RTL's x1 register file gates, broke the insertion
limit (clk_dsp 406.6 ps) and was timed by the clock step's estimate only.
Run power-gates, gates without the LVT trees, was built in a separate
checkout to measure that step alone. Run power-b is the kept layout, with
sign-off's whole run. The route fix stage routed one net again on power-a,
none on the others.
Run release-2.1 is the clean-checkout build of all four releases (*Release
run release-2.1*), and its figures are those of power-b. Releases 1.0, 1.1
and 2.0 gave the figures of runs release-1.0, release-1.1 and release-2.0
again, with the same final DEFs.

The narrow runs built release 3.0 as the flow variant 1g25n (*Run record:
release 3.0, the narrow die*). Runs narrow-a to narrow-c were judged at the
global route of the placement, with ideal clocks. narrow-d was timed by a
trial of sign-off's logic, layout and timing groups, whose netlist checks
could not read its netlist, narrow-e by a whole sign-off run, and narrow-f
by sign-off's timing, logic and routing checks. Their overflow is that of
the final global route after the repair. Run release-3.0 is the
clean-checkout build of all five releases (*Release run release-3.0*), with
narrow-f's layout.

Run spares-a is release 3.1's ECO on release 3.0's routed layout (*Run
record: release 3.1 ECO (spares)*), timed by sign-off's frozen, slack,
equivalence, rtl, routing and clocks checks. Its overflow is that of the
ECO's incremental global route, and its area that of release 3.0, since no
cell changed. Run release-3.1 is the clean-checkout build of all six
releases (*Release run release-3.1*), which gave release 3.1 its first
whole sign-off run.

The repair runs built release 3.2 as the flow variant 1g25r from the
repaired sources (*Run record: release 3.2 (repaired)*). repair-a stopped in
the clock trim of the route stage, and repair-b was stopped by hand when
the sources changed. repair-c was timed by a whole sign-off run on the
bench's first form, and by sign-off's slack, electrical and frozen checks
before it; its overflow is that of the final global route. Runs
release-3.2 and release-3.2b are clean-checkout builds of release 3.2
(*Release run release-3.2*), which rebuilt repair-c's layout byte for byte.
Release-3.2's sign-off stopped on the bench's compile time-out, and
release-3.2b's gave SIGNOFF PASS.

Runs reset-4 and reset-6 are four-state simulations of the power-up reset,
not layout runs, and are given in *Run record: power-up reset overlap*.
They set the power-up overlap at six clk_cfg cycles, and no layout changed.
Run release-3.2c is the clean-checkout build after that change, which
rebuilt repair-c's layout byte for byte and gave SIGNOFF PASS.

