.. ----------------------------------------------------------------------------
.. eco_3_1.rst : release 3.1 ECO with release 3.0's spare cells
.. ----------------------------------------------------------------------------

=====================================
Run record: release 3.1 ECO (spares)
=====================================

1. Change
=========

Release 3.1 adds CTRL[2] IRQ_OUT_ENABLE (*RXDF release 3.1 ECO*). The ECO
stage, ``make VARIANT=1g25n eco``, wires six spare cells of release 3.0's
routed layout where they stand, as the plan gives, and the run below, run
spares-a, is the kept version of the stage. Four earlier tries stopped in the
script before any routing, each on a fault of the script's own: a bracket
in the tie check, the spare flop's clock pin taken for an input that must
be tied, the spare search sorted by name instead of distance, and the
dont_touch mark of the spares and their tie nets, which the database
enforces (ODB-0372). A fifth reached a layout
but took the spare flop's clock net for a tie net and rerouted it, which
[frozen] would have failed, so the tie nets are now read from the tied
inputs alone.

2. Spares and nets
==================

The stage's log lists what it found and used:

::

   ECO CTRL write             _13269_
   ECO CTRL write inverted    _13270_
   ECO cfg reset              _13194_
   ECO cfg reset inverted     _13193_
   ECO write data 2 inverted  _00407_
   ECO CTRL read select       _12664_
   ECO read value 2           _12769_
   ECO irq next state         _44664_
   ECO scan link              _10895_
   ECO scan enable            scan_en_l0_345_net
   ECO clk_cfg leaf           clknet_leaf_7_clk_cfg
   ECO spare spare_c19_flop0    SDFHx1_ASAP7_75t_L   at  14.09  58.59 um
   ECO spare spare_c19_mux0     AO22x1_ASAP7_75t_L   at  15.44  59.13 um
   ECO spare spare_c19_nand2    NAND2x1_ASAP7_75t_L  at  16.09  58.59 um
   ECO spare spare_c19_nor2     NOR2x1_ASAP7_75t_L   at  16.42  58.59 um
   ECO spare spare_c19_inv0     INVx2_ASAP7_75t_L    at  17.01  58.59 um
   ECO spare spare_c19_andor0   AO21x1_ASAP7_75t_L   at  16.58  59.13 um
   ECO chain          0 (clk_cfg), now 199 registers
   ECO nets touched   17: eco_irq_out_enable_n, eco_irq_out_enable, eco_irq_out_enable_next,
                      eco_irq_out_enable_hold_n, eco_irq_gate, eco_rdata2_value, _13269_, _13270_,
                      _00407_, _13194_, _13193_, _12664_, _12769_, _10895_, scan_en_l0_345_net,
                      spare_c19_low0, spare_c19_low2

All six spares come from cluster c19, and the register is the spare flop
already on clknet_leaf_7_clk_cfg, so no clock pin moved. ``make
VARIANT=1g25n LAYOUT=1g25n_eco spare-cells`` lists the six as used and 748
spares as unused and tied, and gives only unused ones as the nearest of each
type. The floorplan check on the ECO layout, with the ECO's list of used
spares, passes every item:

::

   PASS scan coverage          10808 of 10808 scan flops on a chain, 0 synchronizer flops made scan
   PASS spare cells            29 clusters of 9 types, fixed, LVT, 6 used, the others with inputs tied low and outputs unloaded
   PASS spare area             105.7 um2, 1.28% of 8290 um2 of standard cells, 1% to 2% planned
   PASS spare reach            farthest row point 25.0 um from a cluster at (2.2, 24.7), at most 25 um

3. Routing
==========

The incremental global route of the 17 nets added no congestion marker (its
report holds the two markers of release 3.0's route after the design
repair, which that flow's later routes cleared). The detailed route took
0.8 s: two violations after its first iteration, none after the second. The
antenna check found no net and no pin violation. The kit's technology LEF
has no antenna rule, so this check and sign-off's can find none, and no
diode was needed or possible. The filler cells stay where they were and
release 3.0 has no metal fill, so fill added nothing.

4. Timing through the change
============================

``make VARIANT=1g25n eco-timing`` gives the worst path through each touched
net on the final report's extraction. The least hold slack is on the two
scan links, the least setup slack on the read of a clk_dsp counter through
the new AO21:

::

   ECO nets, fast corner, mode shift
   _10895_      hold        15.8  u_regfile.rst_delayed_q$_SDFF_PP0_/QN -> spare_c19_flop0/SI
   eco_irq_out_enable_n hold        21.3  spare_c19_flop0/QN -> u_regfile.ctrl_q[1]$_DFFE_PP_/SI
   eco_irq_out_enable_next hold        42.9  spare_c19_flop0/QN -> spare_c19_flop0/D
   ECO nets, slow corner, mode func
   eco_rdata2_value setup      387.3  u_dsp_events.gen_counter[5].value_q[2]$_DFF_P_/QN -> u_regfile.rdata_q[2]$_DFFE_PP_/D
   eco_irq_gate setup     1243.3  u_rst_cfg.rst_out_q$_DFF_P_/QN -> u_regfile.irq_q$_DFF_P_/D
   eco_irq_out_enable_next setup     1184.7  u_regfile.write_ready_q$_DFF_P_/QN -> spare_c19_flop0/D

The scan enable and the two tie nets carry no timed path (constants in
both modes), and the cfg reset nets none in shift mode, where test_mode
holds them. No hold buffer was needed.

5. Sign-off
===========

Release 3.1's first whole sign-off ran in run release-3.1 (*Release run
release-3.1*), on this stage's layout rebuilt from a clean checkout, and
recorded its figures:

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdf_1g25n_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

[frozen] found 0 changes in ports, pins, pin order, outline, clock tree,
placement and base layers against release 3.0's final DEF. The goals give
0 cells added, removed, moved and resized, and 17 nets rerouted, at most
17. The equiv check matched spare_c19_flop0 to ctrl_q[2] of a fresh
synthesis of the patched RTL and proved all 10,954 registers and 562
outputs. The rtl check left 10 of 34,846 compare points, in the frame
tracker, to 64 random runs of 20,000 cycles, with no difference.

6. Before and after
===================

From run release-3.1, both layouts built in the same checkout:

=============================  ====================  ====================
Figure                         Release 3.0           Release 3.1
=============================  ====================  ====================
setup WNS, func / shift, SS    +70.6 / +641.4 ps     +70.6 / +639.7 ps
hold WNS, SS / FF              +28.8 / +10.3 ps      +28.8 / +10.3 ps
registers                      10,933                10,934
timed endpoints                46,428                46,432
wire length                    472,742 um            472,786 um
vias                           642,232               642,277
power at the workload, TT      66.47 mW              66.39 mW
placed cells, cell area        52,259, 8,290 um2     52,259, 8,290 um2
router violations, DRC         0, 0 beyond stock     0, 0 beyond stock
=============================  ====================  ====================

The ECO adds 44 um of wire and 45 vias. Shift setup at SS is 1.7 ps
lower and power 0.08 mW lower; the paths and activity behind these two
changes were not traced. Power comes from the patched bench's workload, so
release 3.1's figure rests on a different simulation from release 3.0's.

7. Not run
==========

A whole sign-off run of the working layout was stopped after its first 16
checks had passed, to give the machine to the release run, so release
3.1's first whole sign-off run is that of run release-3.1. The project's
own equivalence tool was not run on the ECO's netlist. Sign-off's equiv
check compares it with a fresh synthesis of the patched RTL, and its rtl
check with that RTL. ``make power-census`` was not run on release 3.1,
and the pictures were not drawn again, since the change is 17 nets in one
cluster.
