.. ----------------------------------------------------------------------------
.. east_overflow.rst : run record, east-zone overflow of the global route
.. ----------------------------------------------------------------------------

===================================================
Run record: east-zone overflow of the global route
===================================================

1. Starting point
=================

Design review R10 asks for a global route with no overflow in the east zone.
On the layout of commit c968ecd, the final global route (the one that follows
the clock tree and its repair) left 63 tracks over the adjusted capacity on
63 gcell edges, and 40 on 40 edges after the repair's incremental route. Every
edge still had free tracks, and detailed routing ended with no violation. A
rebuild of that commit in a folder of its own (run ``base``) gave the same
figures.

The router's report sums capacity and usage over the layers of one direction
and names no layer, while it counts the overflow layer by layer.
``make congestion-edges`` runs scripts/congestion_edges.tcl, which reads the
report, the routing guides and the database. It places each edge in its zone,
finds the layers from the guides that cross the edge, and sorts the crossing
nets into classes. The east zone is taken to start at the west end of the
macro row (x = 126.28 um), which lies west of the plan's 45% share because
the pin channels keep 14 um. The script stops on a report line that it cannot
read and on guides that belong to another route. It was seen to fail on a
report cut after six lines and on the guides of another run.

2. Edges before
===============

The table groups the 39 edges of run ``base`` after the repair by place.
The layer is the one whose guides fill its adjusted tracks at the edge, and a
net is counted once in each group.

===============================  ============  ==========  ===============================================
Place                            Edges         Layer       Nets crossing
===============================  ============  ==========  ===============================================
south of the desc queue macro    3 (3 tracks)  M2, M4, M6  42 decoder port nets, 3 macro, 1 hold, 1 scan
desc macro, pin edge and over    2 (2)         M6          8 port, 1 macro, 1 hold, 1 clock, 2 other
banks 0 and 1, pin edges, over   10 (10)       M6          37 macro, 24 merge to write-data inverter,
                                                           7 hold, 1 port
above bank 0, y 37 to 43 um      9 (9)         M6, M2      88 macro, 26 hold, 11 clock, 5 scan,
                                                           4 interleave, 12 other
above bank 1, y 37 to 48 um      9 (10)        M6, M2      63 macro, 28 interleave, 26 hold, 22 clock,
                                                           7 scan, 9 other
compactor (west zone)            6 (6)         M2, M6      121 compactor nets
===============================  ============  ==========  ===============================================

No edge lay inside a pin channel. Three of the edges above the banks lie on
the row that an M6 strap pair of the supply grid crosses, where M6 keeps one
free track and none after the adjustment. The clock nets at the edges are
the leaves and roots behind the clock gates and the branches to the macro
clock pins, never a trunk.

3. Diagnosis
============

Three causes account for the east-zone edges.

The decoder pins were spread to 55% of the core length (x = 159.9 um), but
the macro row starts at 126.3 um, so about 60 of them lay under the queue
macros. Their port nets ran west in the 2 um strip south of the core and over
the desc macro.

Over a macro, M2 to M4 are obstructed and M6 is the only horizontal layer,
with 9 tracks a gcell and 6 after the adjustment of 0.25. Counted from the
guides, a cut through bank 2 (x = 200 um) carried 367 nets over the row
against about 340 adjusted tracks, 212 of them write data and addresses and
106 read data. The write data come from the merge at the west end and have
no other level. The read data have two reasons to be there. The read port
lies at the south end of each channel, and the placer mixes all eight lanes
of group registers over the whole north half, so the read data of every bank
reach registers from x = 160 to 270 um (10th to 90th percentile). All but one
of the over-macro edges lie within a gcell of a bank's pin edge, where nets
that crossed the macro turn into its pins.

The inverters that drive the write data of banks 2 to 7, and many hold
buffers on those nets, were placed at the west end of the bank row, in
channel 0-1 and at the north-west corner of bank 0, where the placer found
free room on their straight path. Those write data then leave channel 0-1
through its mouth, and the rows just above banks 0 and 1 carried up to 24
nets a gcell against 23 adjusted tracks.

4. Attempts
===========

Attempt 1 fenced each lane's 526 group registers above its own bank, where
the plan's floorplan puts them, in a region sized for 70%. The final global route
then had 12,171 east-zone edges over by 47,095 tracks and stopped with the
router's congestion error. The synthesized interleave is not one OR bus that
crosses the zone once, since its gates each combine several lanes, so with
the lanes apart every output bit crossed the zone several times. The plan's
estimate of 800 wires a cut does not hold for this netlist, and the fences
were dropped.

Attempt 2 spreads the decoder pins again after the row is placed, so that
they end at the row's west halo, and sets the placer's routability target
(``-routability_target_rc_metric``) to 0.90 and then 0.85 of the adjusted
capacity. The margin leaves room for the clock trees and hold buffers that
come after placement.

Attempt 3 adds to attempt 2 every macro turned upside down, which brings the
read port to the north end of its channel. Each macro moves north by less
than an M4 pitch (24 nm for a bank, 8 nm for a queue macro) to keep its pins
on their tracks.

The table gives each run on the netlist of c968ecd, with placement seeds 1 to
3 where the result moved. Edges are those of the east zone, with the tracks
over in brackets, and the clock step's figures are the flow's own estimate.

=========  ====  ===========  ================  ===========  ============  ==============  ==========
Run        Seed  Placement    Final route,      After        West zone,    Setup / hold    Hold
                 route        first pass        repair       after repair  at clock step   buffers
=========  ====  ===========  ================  ===========  ============  ==============  ==========
base       1     20 (21)      52 (54)           33 (34)      6             +125.0 / +9.9   6,149
base       2     28 (29)      48 (51)           27 (27)      4             +134.7 / +10.0  6,039
1          1     not run      12,171 (47,095)   stopped      0             +86.0 / +9.5    4,062
2, 0.90    1     not run      73 (76)           28 (29)      0             +114.6 / +9.9   6,161
2, 0.85    1     27 (27)      40 (41)           7 (7)        0             +115.2 / +10.0  6,410
2, 0.85    2     37 (37)      48 (49)           10 (10)      0             +128.7 / +9.8   5,881
2, 0.85    3     24 (24)      50 (51)           6 (6)        0             +124.2 / +10.0  5,935
3          1     20 (20)      45 (45)           9 (9)        0             +121.2 / +10.0  6,244
3          2     22 (22)      26 (27)           5 (5)        0             +121.4 / +9.9   6,293
3          3     22 (22)      28 (28)           7 (7)        0             +95.8 / +10.0   6,190
=========  ====  ===========  ================  ===========  ============  ==============  ==========

From one seed to the next the counts move by up to 20 edges, so only the
means are compared. Attempt 2 cleared the west zone and cut the east zone
after the repair from 30 edges to about 8, but not at the placement route.
Attempt 3 also freed M6 over the row (with seed 1, the share of over-macro
gcells at their M6 capacity fell from 19% to 17%) and brought the first pass
down to about 33 edges. Detailed routing of attempt 3 (seed 1) ended with
no violation.

5. Before and after
===================

Attempts 2 and 3 were rebuilt on the current netlist and flow (commit
e014144), whose new clock trees and scan order need far fewer hold buffers.
The table compares them with that commit alone (run ``new``), all with seed
1. Clock figures come from the clock report on the routed layout.

======================================  ============  ============  ============
Figure                                  new           attempt 2     attempt 3
======================================  ============  ============  ============
placement route, east (west)            20 (9)        21 (0)        15 (2)
final route first pass, east (west)     52 (20)       50 (0)        51 (2)
final route after repair, east (west)   31 (12)       19 (0)        14 (0)
tracks over after repair, east          36            20            14
setup at the clock step                 +123.1 ps     +117.3 ps     +106.1 ps
hold at the clock step                  +10.0 ps      +10.0 ps      +10.0 ps
hold buffers at the clock step          979           1,445         1,461
hold-fix area                           2.77%         3.09%         not run
clk_otn skew                            48.7 ps       53.4 ps       82.7 ps
detailed route violations               0             0             0
======================================  ============  ============  ============

Attempt 3 breaks the clk_otn skew limit of 80 ps. With the macros upside down
the read clock pins lie at the south end of the channels, about 30 um further
from the tree, and bank 0's read clock became the latest clk_otn sink at
320.1 ps, against 292.8 ps for bank 2's on run ``new``. Attempt 2 is
therefore the one kept. The turned macros stay a choice for the clock tree
to take up, since they give the lowest overflow of the three.

After attempt 2, 19 east-zone edges remain, 20 tracks over. Six lie on M6 at
the pin edges of banks 2 and 4, eight where channels 0-1 and 2-3 open above
banks 0 and 2, and five in the rebuilder at x = 207 to 213 um.

6. Open items
=============

R10 is not met. None of the three attempts reaches zero overflow in the east
zone, and the best kept figure is that of attempt 2 on commit e014144, with 19
east-zone edges after the repair and 50 in the first pass. The remaining
cause is the demand on M6 over the macro row, where the write data of the far
banks and the read data of the mixed lanes meet at the banks' pin edges, and
the rows where the channels open.

The adjustment of 0.25 was left as it stands. A lower one would count fewer
edges without moving a single route.

No sign-off run was made on any of these layouts, and timing was taken from
the flow's clock step only. IR drop was not rerun, since the grid is the
same. The congestion picture of the placement was not redrawn. The router's
own lines of these runs are kept in *Tool log excerpts*, section 3.
