.. ----------------------------------------------------------------------------
.. repair_3_2.rst : release 3.2 layout of the repaired sources
.. ----------------------------------------------------------------------------

==================================
Run record: release 3.2 (repaired)
==================================

1. Cause and change
===================

Two faults of the RTL, in every release from 1.0 to 3.1, are mended in
release 3.2 (*RXDF design plan*, section 17). The otn reset cleared the
status toggle while a word could still be in flight, and the loop then
carried two changes, so the otn side reloaded the held word while clk_cfg
captured it and otn sticky bits were lost after the reset. LAST_DESC was
loaded by the queue write, which a flush cancels one cycle after the frame
load, while FRAMES_IN and FRAMES_DROPPED counted the frame.

The bench's two new tests fail on release 3.1's RTL and pass on the
repaired one (*RXDF verification*, section 8). Before the mend, the
otn_status_reset sweep at the clock pairs 1.106/0.692 ns and
0.8888/0.6173 ns lost 21 and 20 bits in 400 rounds each; after it, none.

The change touches the register file and the otn status block (two new
levels, a 4-bit wait counter, a restart term) and one enable of the dsp
events. A metal-only change with release 3.0's spare cells would have needed
a new flop chain for the counter and edits of the held-word clock gates, so
release 3.2 is laid out again as the flow variant 1g25r, with release 3.0's
settings, die, pins and spare cells.

2. Runs
=======

The three layout runs below built release 3.2 from the repaired sources,
each from synthesis, at six threads.

- repair-a, a first form of the repair that also held writes six clk_cfg
  cycles after a cfg reset (the clear request's late acknowledge, which the
  plan then showed to return within the three-cycle hold). Its route stage
  stopped in the clock trim, whose late-branch step (clk_dsp's write branch
  +11.3 ps from plan) named the delay buffer's master out of the route
  procedure's reach (``can't read "delay_master"``). The step had not been
  reached on any earlier layout. Commit 98d8098 mends it.
- repair-b, the same sources after that fix, stopped by hand when the write
  hold was taken back out of the repair.
- repair-c, the repair as committed. The clock trim found clk_dsp's write
  branch +7.9 ps from plan, inside its 9 ps band, and the route fix found
  no violation. It is the kept layout, and the release run rebuilt it byte
  for byte (DEF sha256 dbab9368...).

::

   Clock trim 0: clock_branch_0 clk_dsp +7.9 ps from plan
   Clock trim: 0 delay buffers added or removed
   Route fix: 0 violations, nets

Its final global route after the repair leaves 2 gcell edges one track over
the adjusted capacity, both in the east zone, which release 3.0's layout,
with the same settings, cleared (``make VARIANT=1g25r congestion-edges``):

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   east    202.35    49.88 H   M2,M6      23   24    1  M2 13/9/9, M4 12/9/6, M6 9/6/9     logic
   east    202.35    52.16 H   M6         19   20    1  M2 13/9/5, M4 12/9/7, M6 9/6/8     logic

They lie in the logic above bank 6 and are crossed by 27 rebuilder lane
nets and 13 clock-gate nets. Design review R10 asks for none there, so the
item stands open in tb/pending. No attempt was made on it; detailed routing
ends with no violation.

3. Results
==========

Release 3.2 against release 3.0 (run release-3.1, whose figures release
3.0's recorded rows hold), from sign-off's trial run on repair-c at commit
230b27d's layout and the first form of the bench; the release run repeats
the layout and signs it off (*Release run release-3.2*).

=========================  ==================  ==================
Figure                     Release 3.2         Release 3.0
=========================  ==================  ==================
setup at SS, func          +64.6 ps            +70.6 ps
setup at SS, shift         +618.4 ps           +641.4 ps
hold at FF                 +3.9 ps             +10.3 ps
hold at SS                 +28.1 ps            +28.8 ps
power at TT (est.)         66.44 mW            66.5 mW
IR drop (est.)             1.07%               1.07%
placed cells               52,871              52,259
wire length                473,824 um          472,786 um (3.1)
synthesized cells          44,406              44,368
write offsets (plan -40)   -27.9 to -36.3 ps   -43.4 to -45.9 ps
hold-fix cells, SLVT       3.95%, 0.82%        3.36%, 1.22%
=========================  ==================  ==================

The thinnest hold at FF, +3.9 ps, is the write data of bank 4 from its
merge lane, and follows from the write offsets: the write clock lands
between 3.7 and 12.1 ps later than its -40 ps plan, within the clock
check's 20 ps, and so takes that much of the write data's hold.

4. Not run or not met
=====================

The layout was judged at sign-off only, since release 3.0's settings were
kept and the first complete layout met every sign-off check; no
global-route congestion map or layout picture was studied before detailed
routing, and the east-zone overflow above was found only afterwards. The
write offsets were not trimmed further: the trim moves a branch only in
steps of 12 ps and only beyond 9 ps. The power census of release 3.2's
layout is given in *Release run release-3.2*, from run release-3.2b.

The views were built and read back first in the working checkout, on
repair-c's layout, and again in the release checkout (*Release run
release-3.2*), with the same results, after release 3.0's views (``make views VARIANT=1g25n``, then ``make views check-views
check-views-bad check-lef check-lef-bad cfg-window VARIANT=1g25r``). The
models matched the block on 40 of 40 arcs within 5 ps at SS and at FF, with
s_axil_awready bound by its shared driver as before; the FF model read at SS
failed on 43 items, as it must. The LEF equals release 3.0's in name, size,
1,185 pin names, shapes and order, and the moved pin fails. The clk_cfg
window is 56.5 ps early to 80.1 ps late at SS and 24.8 to 31.3 ps at FF.
