.. ----------------------------------------------------------------------------
.. grade_1g25.rst : layout runs of the 1.25 GHz grade
.. ----------------------------------------------------------------------------

===================================
Run record: the 1.25 GHz grade
===================================

1. Runs
=======

The grade (*RXDF design plan*, section 13) is release 1.1's function,
synthesized afresh at clk_dsp 800 ps and clk_cfg 1600 ps and laid out as
the flow variant ``1g25`` with release 1.0's floorplan plan, power grid and
scripts. Four layouts were built to GDS, with six threads each. The table
lists them, and the sections below give what each decided.

==========  ==============================================  =====================================
Run         Change                                          Outcome
==========  ==============================================  =====================================
grade-a     first layout, outline sized from the netlist    timing met, not a drop-in (section 3)
grade-m6    grade-a's outline, M6 straps halved over the    IR drop ten times higher, dropped
            macro row                                       (section 5)
grade-b     release 1.0's die, core given as the rows'      west pins 0.24 um off, dropped
            extent                                          (section 3)
grade-c     release 1.0's die and core as its floorplan     kept; signed off (section 6)
            passes them, and the route fix stage
==========  ==============================================  =====================================

Two placements of the far banks' write-data drivers were also tried on
grade-b's clock-tree database, up to global route only (section 5).

2. Synthesis and placement at 800 ps
====================================

The synthesis tool met the 800 ps clock by its own layout estimate with 18
ps to spare, on 44,323 cells (10,933 registers, 9,362.5 um2), against
44,096 cells at 888.8 ps for release 1.0. Its three worst estimates were the
tracker's length count (+17.6 ps), the input slice to the fill map (+18.2
ps) and the merge's start select to a held lane (+18.7 ps). Placement of
grade-c, timed with ideal clocks, gave the slack below. No path of the
timing budget (*RXDF design plan*, section 13.2) came near zero, so no fix
beyond synthesis at the new target was needed.

=========  =====================  ======================
Clock      Placement parasitics   Global route parasitics
=========  =====================  ======================
clk_dsp    +62.8 ps               +58.7 ps
clk_otn    +255.3 ps              +252.9 ps
clk_cfg    +393.4 ps              +401.8 ps
=========  =====================  ======================

3. Outline and pins
===================

The floorplan script sizes the outline from the netlist at 52% starting
utilization (*RXDF design plan*, section 8.1). For the grade's netlist it
gave a die of 290.52 by 72.63 um in grade-a, which moved 1,159 of the 1,183
signal pins by up to 0.59 um, so grade-a was no drop-in for release 1.0.
The variant was then given release 1.0's die and core as fixed settings.
grade-b passed the rows' extent (2.43 to 70.74 um) as the core, while
release 1.0's floorplan passes 2.16 to 70.47 um and the rows then start at
2.43 um. grade-b's rows therefore stood 0.27 um higher, and the LEF
comparison (``make check-lef``) failed on all 149 west-edge pins, 0.24 um
off. grade-c passes the same core as release 1.0. Its LEF has release 1.0's
size and every pin's shapes and order, and sign-off's frozen check passed
ports, pins, pin order and outline against release 1.0's final DEF. In that
core the grade starts at 52.09% utilization.

4. Clock tree, routing and the route fix
========================================

The clock step builds the trees, the write-clock branch at -40 ps and the
scan order, then repairs setup and hold on the built tree. Its own estimate
of grade-c before and after the repair is given below, over all clocks.

================  ===============  ==============
Step              Setup WNS        Hold WNS (FF)
================  ===============  ==============
before repair     -77.4 ps         -21.1 ps
after repair      +29.9 ps         +10.0 ps
================  ===============  ==============

The setup misses before repair (560 endpoints) were the merge's held lanes,
the column output and the tracker, at the propagated tree. Repair sized
9,314 cells, mostly in LVT, added 197 buffers and 1,090 hold buffers. After
detailed routing the trim step found the write-clock branch 7.6 ps from its
plan, under the trim step of 12 ps, and left it. Its hold repair on the
extracted layout found no miss but padded 488 endpoints that held by less
than the routed margin of 4 ps, with 473 buffers. The detailed route that
followed left three violations on M4 at bank 1's pin edge:

::

   violation type: Short
        srcs: net:_12070_ net:VSS
        bbox = (181.5600, 19.1040) - (181.5960, 19.1280) on Layer M4

_12070_ is the write data of bank 1, bit 51, from its inverter 42 um west
of the bank. The final report's extraction stopped on the short. The new
route fix stage (flow/route_fix.tcl) reads the router's report, takes off
the wires of the nets it names, and routes them again:

::

   Route fix: 3 violations, nets _12070_
   Route fix: 1 nets routed again, no violation left

With no violation the stage leaves the database as it is. Release 1.0
rebuilt with it gave run release-1.0's final DEF again, byte for byte.

5. East-zone overflow
=====================

Design review R10 asks for no overflow in the east zone of the final global
route. Release 1.0 leaves 16 edges one track over (*Run record: east-zone
overflow of the global route*). Its two causes that had not been tried were
tried on the grade, where its congestion report points at them: M6 over the
macro row, where M6 is the only horizontal signal layer and the supply
straps take 12% of it, and the far banks' write data, whose inverters the
placer puts at the west end of the row, so that 64 wires a bank run over
the row to it.

grade-m6 gave the macro grid its own M6 straps at 10.8 um, half the core
grid's pitch, joined to M7. Over bank 2 the straps fell from 7 to 4 a net.
The east zone then had 16 edges over, against 22 on grade-a, within the
spread of 20 edges that placement seeds give. The flow's own drop analysis
at SS, which reads 2.6% for release 1.0, read 24.7%. The macro grid's M6
straps reach the M7 straps only where these cross a macro, which is the
likely cause, though it was not traced further. The change was dropped.

The write-data drivers of every bank that lay more than 10 um from its pin
edge (375 of 512) were moved to the top of the bank's pin channel, on
grade-b's clock-tree database, and placed legally and routed globally again.
The edges of the global route are listed below, by place.

======================================  =========  ==============================
Placement of the drivers                Edges      Where
======================================  =========  ==============================
as placed (control)                     25 (26)    over and at the row, x 160-240
clustered at the channel mouth          20 (20)    above the row, x 180-200
in a column above the channel           31 (32)    north of the row, x 200-240
======================================  =========  ==============================

The row's own edges nearly vanish once the drivers move, but the write data
then cross the logic above the row, where the rebuilder's group registers
and the interleave already fill M2, M4 and M6, and the edges move there.
The east zone is short of horizontal tracks as a whole, and no placement of
these drivers clears it. The drivers stay where the placer puts them.

grade-c's final global route, after the repair, leaves 15 east-zone edges
over by 16 tracks, all with free tracks, and none in the west zone. Detailed
routing ends with no violation after the route fix. The row stands open in
tb/pending.

::

   Congestion edges: east zone 15 edges, 16 tracks over; nets: macro 78, hold 15, interleave 84, clock 20, scan 8, other 15
   Congestion edges: west zone 0 edges, 0 tracks over; nets: none

6. Sign-off of grade-c
======================

``signoff run signoff/rxdf_1g25.toml --record`` on grade-c gave SIGNOFF
PASS, with 29 checks passed and antenna, rebuilt, levels, faults and record
not applicable (the record check had no rows to compare, and wrote the
grade's 15 rows of runs/signoff.csv). The project's own checks of ``make
signoff``, the views, their read-back and the LEF comparison all passed on
the same layout. The main figures are given below beside release 1.1's (run
release-1.1). Timing rests on the SRAMs' typical-only Liberty, derated by
10%, and power and IR drop on their typical power, so those figures are
estimates.

=============================  ====================  ====================
Figure                         grade-c               release 1.1
=============================  ====================  ====================
setup WNS, func, SS            +58.0 ps              +119.0 ps
setup WNS, shift, SS           +616.8 ps             +734.8 ps
hold WNS, func, SS / FF        +30.8 / +9.8 ps       +25.1 / +9.6 ps
hold WNS, shift, FF            +11.0 ps              +9.7 ps
insertion, dsp / otn / cfg     235.5 / 271.2 /       231.2 / 276.8 /
                               228.8 ps              226.0 ps
skew, dsp / otn / cfg          21.3 / 28.6 / 6.0 ps  17.6 / 33.9 / 7.1 ps
write-clock offsets (-40 ps)   -31.3 to -34.6 ps     -38.5 to -42.0 ps
hold-fix cells                 2.98%                 3.05%
SLVT cells                     3.22%                 3.29%
placed cells                   50,799                50,793
standard-cell area             8,236.9 um2           8,235.3 um2
power at the workload          98.3 mW               92.1 mW
static IR drop, VDD / VSS      1.48% / 1.41%         1.40% / 1.33%
east-zone overflow             15 edges, 16 tracks   16 edges, 16 tracks
mutants caught                 29 of 30, 17 of 20    29 of 30, 17 of 20
coverage, lines / branches     99.6% / 99.5%         99.6% / 99.5%
=============================  ====================  ====================

The worst setup path is the tracker's length count (length_q[0] to
length_q[31]), a loop, and the worst hold path runs from s_axil_bready to
the register file's bvalid register at FF. The layout tool, timing grade-c
on sign-off's SS extraction, gives +149.3 ps as the worst setup of clk_otn
(rebuilder select to column output) and +402.1 ps of clk_cfg (a dsp event
counter to the read data). The write-clock offsets land 5.4 to 8.7 ps short
of their plan, within the 20 ps allowed, because the trim step after routing
moves the branch only in steps of 12 ps. The clk_cfg window at the pins, from
``make cfg-window`` on the views' parasitics, is given in *RXDF integration
notes*, section 6.

``make equivalence VARIANT=1g25`` proved grade-c's placed netlist, with
its scan chains, equal to release 1.1's patched RTL with scan_en at 0, in
23 seconds (*RXDF tool set*, section 6).

Sign-off held ports, pins, pin order and outline to release 1.0's final DEF
with no change, and the power of the grade's workload rose by 6.2 mW, mostly
in the macros (62.9 against 59.5 mW), whose typical power follows the
clock. The drop rose by 0.56 mV at the same point of bank 1.

7. Not run
==========

- Power and IR drop were computed at TT only, on the SRAMs' typical
  Liberty. Power at SS and FF and leakage at 100 C were not computed.
- The clk_cfg window was measured with the views' parasitics only, not with
  sign-off's extraction, and in mode func only.
- No layout was tried with a lower routing adjustment over the macro row,
  which would count fewer edges without moving a route.
- grade-m6 was not signed off, and its drop was judged on the flow's own
  analysis only. The write-data placements were judged at global route only.
- grade-a was timed by sign-off's slack, electrical and clock checks only
  (setup +65.8 ps at SS, hold +9.0 ps at FF), and grade-b by none. Neither
  is a drop-in.
