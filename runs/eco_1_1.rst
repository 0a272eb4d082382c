.. ----------------------------------------------------------------------------
.. eco_1_1.rst : release 1.1 ECO on the routed 1.0 layout
.. ----------------------------------------------------------------------------

==================================
Run record: release 1.1 ECO
==================================

1. Change
=========

Release 1.1 resets CTRL.COL_ENABLE to 0 (*RXDF release 1.1 ECO*). The first
plan added one AND2 between the next-state AO221 of u_regfile.ctrl_q[1] and
its D pin, with the active-low cfg reset on its second input. Its review
(*RXDF design review*, section 4, E10) found a change with no new cell:
store the inverse of COL_ENABLE in the same flop. That is the ECO that was
built. A first run of the AND2 version stopped in the script, before any
routing, because the filler cells it removed were still in its list of
start cells, and it was not run again.

2. Netlist change
=================

``make eco`` ran flow/eco.tcl on the final 1.0 database. Its log lists what
it found and changed:

::

   ECO flop           u_regfile.ctrl_q\[1\]$_DFFE_PP_
   ECO next state     _46476_ (AO221x1_ASAP7_75t_L) on _13186_
   ECO state          QN _00096_, inverted _13185_ by _46475_
   ECO write data     _13111_ by _46401_, inverse _00406_
   ECO cfg reset      _13106_
   ECO spare cells    0
   ECO rewired        _45950_ B1: _00096_ -> _13185_
   ECO rewired        _77361_ B1: _13185_ -> _00096_
   ECO rewired        _46476_ A2: _13111_ -> _00406_
   ECO nets touched   4: _00096_, _13185_, _13111_, _00406_

_45950_ is the OA332 of the CTRL read multiplexer, _77361_ the gate in front
of the otn side's held copy of COL_ENABLE, and _00406_ the QN of the write
data register u_regfile.wdata_q[1]. The same script, run by ``make
eco-netlist`` on the 1.0 synthesized netlist, made the same three moves on
the same cell and net names, and ``make eco-netlist-bad``, which runs it a
second time on the changed netlist, stops as it must:

::

   ECO-STOP: the driver of A2 is u_regfile.wdata_q\[1\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L), not INV*

The incremental global route added no congestion marker of its own, so the
global route's overflow stays that of release 1.0 (16 east-zone edges, one
track each, listed in signoff/pending, now tb/pending). Detailed routing of
the four nets took 1.7 s and ended with no violation, and the antenna check
found none.

3. Equivalence
==============

Against a fresh synthesis of the patched RTL, sign-off's equivalence check
failed on three registers:

::

   fail registers: 3 of 10933 registers' next states differ from the synthesised netlist: u_otn_status.xfer_q, u_regfile.ctrl_q[1], u_regfile.rdata_q[1]

ctrl_q[1] holds the inverse of its RTL value, and the other two read it, so
the check, which pairs registers of equal polarity, cannot match them. A
[[retimed]] entry for ctrl_q[1] changed nothing in that check, since its
help gives files.synth as the netlist after such a back-end step. files.synth
of the ECO configuration is therefore the 1.0 synthesized netlist after the
same change. With it equivalence passed, and the RTL check, which compares
the ECO's final netlist with the patched RTL, passed both times. An own
equivalence run of the final netlist against the patched RTL with the
project's equivalence tool ended without a verdict after 12 minutes (no
relation found between the registers of the two designs), and was dropped.

4. Sign-off
===========

The whole sign-off of the ECO configuration, ``signoff run
signoff/rxdf_eco.toml --record`` on the ECO layout of run eco (b), with the
first version of the patch's bench, gave

::

   SIGNOFF PASS rxdf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the rxdf_eco rows of runs/signoff.csv. Its [frozen] check against
the final DEF of release 1.0 and its goals read:

::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 4 (at most 4)

The bench, coverage, mutants, netlist simulation, power and drop were run
again with the final bench (``--only ... --record``), which left every
recorded figure as it was, and run release-1.1
then rebuilt both layouts from a clean checkout and signed off both
configurations (*Release run release-1.1*).

``make eco-timing`` gives the worst path through each touched net on the
final report's extraction. The least hold slack is a scan hop from
ctrl_q[1] to the next flop of its chain, and the least on a functional
path is the flop's own loop through the AO221:

::

   ECO nets, fast corner, mode func
   net          check   slack ps  from -> to
   _00096_      setup      806.6  u_regfile.ctrl_q[1]$_DFFE_PP_/QN -> u_otn_status.xfer_q$_DFFE_PP_/D
   _00096_      hold        25.1  u_regfile.ctrl_q[1]$_DFFE_PP_/QN -> u_regfile.irq_enable_q[0]$_DFFE_PP_/SI
   _13185_      hold        48.5  u_regfile.ctrl_q[1]$_DFFE_PP_/QN -> u_regfile.ctrl_q[1]$_DFFE_PP_/D
   _00406_      hold        24.5  u_regfile.wdata_q[1]$_DFF_P_/QN -> u_regfile.wdata_q[0]$_DFF_P_/SI

5. Before and after
===================

The figures of release 1.0 and of the ECO are given below.

==============================  ==============  ==============
Figure                          Release 1.0     ECO
==============================  ==============  ==============
cells added, removed, resized   -               0, 0, 0
cells moved                     -               0
nets rerouted                   -               4
placed cells                    50,793          50,793
standard-cell area              8,235.3 um2     8,235.3 um2
setup WNS, SS, func             +119.0 ps       +119.0 ps
hold WNS, FF, func              +9.6 ps         +9.6 ps
setup WNS, SS, shift            +721.3 ps       +734.8 ps
hold WNS, FF, shift             +9.7 ps         +9.7 ps
wire length                     523,848 um      523,866 um
hold-fix area                   3.05%           3.05%
SLVT share                      3.29%           3.29%
insertion, dsp / otn / cfg      231.2 / 276.8   231.2 / 276.8
                                / 226.0 ps      / 226.0 ps
global route overflow           16 edges        16 edges
router violations               0               0
power, workload (est.)          92.2 mW         92.1 mW
static IR drop (est.)           1.40%           1.40%
==============================  ==============  ==============

The worst functional paths of the block do not pass the touched nets, so
their slacks are those of release 1.0 to the digit. In shift mode the worst
setup path of release 1.0 ran from ctrl_q[1] through the inverter to the otn
side's held word, within the crossing bound; the ECO feeds that reader from
QN directly, and the path gained 13.5 ps. Power differs because the bench of
release 1.1 enables the column port by a register write before its traffic.

6. Not run
==========

- The AND2 version was not routed or signed off (section 1).
- The project's own equivalence run of the final netlist ended without a
  verdict and was dropped (section 3); sign-off's equivalence and RTL
  checks stand.
- ``make test-sync`` ran on release 1.0's sources only; the 1.1 bench's
  reset runs were run with the synchronizer model outside the make targets
  (*RXDF verification*, section 3).
- Power and drop rest on the register files' typical-only Liberty and are
  estimates, as for release 1.0.
