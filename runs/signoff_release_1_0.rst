.. ----------------------------------------------------------------------------
.. signoff_release_1_0.rst : make signoff and make views from a clean checkout
.. ----------------------------------------------------------------------------

==================================
Release run ``release-1.0``
==================================

1. Run
======

Commit 766330b was cloned into an empty folder, with build/ linked to an
empty cache folder, and built with two commands::

    make signoff
    make views check-views check-views-bad

``make signoff`` built the layout from synthesis to GDS, ran the project's
own checks, then ``signoff run signoff/rxdf.toml --record``. Every own check
passed, and the sign-off's verdict was:

::

   SIGNOFF PASS rxdf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote runs/signoff.csv, which is committed with this record. Two
earlier builds gave the same layout figures, clock table and census to the
last digit: a rehearsal from commit 1bc937d, whose layout scripts are the
same, and a first release run on a commit of the same content as 766330b
whose log messages were reworded afterwards. The rehearsal's bench figures
differ, since the bench changed after it. The whole run took about 40
minutes.
``signoff run --release`` was not run, because signoff/pending (now
tb/pending) holds the open east-zone overflow of design review R10.

2. Own checks
=============

The checks of ``make signoff`` and ``make views`` are listed below with
their main line.

=================  ==============================================================
Check              Result
=================  ==============================================================
xcheck             no control output unknown after reset
check-floorplan    starting utilization 52.01%, outline 4.000:1, pins, macros,
                   16 chains, layers M2 to M7: all passed
check-clocks       insertion 231.2 / 276.8 / 226.0 ps (dsp / otn / cfg), skew
                   17.6 / 33.9 / 7.1 ps, write-clock offsets -38.5 to -42.0 ps
check-holdfix      3.05% of standard-cell area (3,000 cells, 250.5 um2)
check-vt           SLVT 3.29% of cells
check-scan         16 chains shift as sent
census             2,441 hold buffers in 11 classes, 50,793 placed cells
check-views        40 of 40 figures within 5 ps at SS and at FF
check-views-bad    the FF model read at SS fails on 43 items, as it must
=================  ==============================================================

3. Timing
=========

The worst path of each mode, corner and check, from the run's reports, is
given below. Timing rests on the SRAMs' typical-only Liberty, derated by
10%, so the macro paths are estimates.

=====  ======  =====  =========  ==========================================================
Mode   Corner  Check  Slack      Worst path
=====  ======  =====  =========  ==========================================================
func   SS      setup  +119.0 ps  u_fill_map.group_q[14] to u_tracker.words_left_q[22]
func   SS      hold   +25.1 ps   u_rst_otn.rst_mid_q to rst_out_q
func   FF      setup  +395.6 ps  s_axis_tdata[313] to its port register
func   FF      hold   +9.6 ps    s_axil_rready to u_regfile.rvalid_q
shift  SS      setup  +721.3 ps  u_regfile.ctrl_q[1] to u_otn_status.xfer_q (crossing bound)
shift  FF      hold   +9.7 ps    a scan hop between two rebuilder group registers
=====  ======  =====  =========  ==========================================================

4. Hold buffers by endpoint
===========================

The census of the final layout (``make census``) traces every hold buffer of
the repair to the endpoints it feeds. The worst FF hold slack of each class
is given without the buffers and with them, on placement estimates. The
port delay cells (HB4xp67, 559 cells, 57.1 um2) are counted by check-holdfix
but are not repair buffers, so they are not in this table.

::

   class                                          buffers  area um2 endpoints  unrepaired    repaired
   -------------------------------------------------------------------------------------------------
   scan inputs (SI)                                  1049      79.7       997        -1.7        13.3
   macro write inputs                                 464      38.1       318        -6.6        19.2
   macro read inputs                                   57       4.7        72       -20.0        34.1
   clk_cfg and clk_dsp, 1:2                             7       0.5         6         9.0        24.4
   input ports                                        460      39.4       387       -13.6         9.9
   output ports                                        37       2.7        37        19.9        25.5
   synchronizers                                       16       1.4        12         2.4        16.8
   register to register, u_compactor.gen_stage[0]     341      26.3       325         4.0        17.7
   register to register, u_compactor.u_merge            8       0.6         8        10.0        20.0
   register to register, u_otn_status                   1       0.1         2        11.7        22.1
   register to register, u_rebuilder                    1       0.1         1        14.8        24.7
   -------------------------------------------------------------------------------------------------
   all hold buffers                                  2441     193.5      2165       -20.0         9.9

Against the layout of e081023 (*Cell census and hold buffers by endpoint*),
scan inputs fell from 5,899 buffers to 1,049 and input ports from 1,483 to
460. Macro write inputs stand at 464, where the write-clock offset leaves
them.

5. Other figures
================

The run's other main figures are listed below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
placed cells               50,793
die                        291.06 x 72.765 um
utilization (final)        56.3%
static IR drop             1.40% VDD (9.8 mV), 1.34% VSS
power (workload, TT)       92.2 mW, 59.5 mW in the macros
router violations          0
DRC markers beyond stock   0
wire length                523,848 um, none on M1, M8 or M9
coverage                   99.6% lines, 99.5% branches
mutants caught             29 of 30, 16 of 20 in control logic
OTUC4 frame, input stalls  956 cycles, 0
=========================  ==========================================

6. Not run
==========

``signoff run --release`` was not run, and the congestion picture is that of
the placement. After the run, scripts/congestion_edges.tcl (the script of
``make congestion-edges``) was run on the run's final global route: 16
east-zone edges over by one track each after the repair, none in the west
zone, with macro pin, interleave, hold buffer and clock nets crossing them.
