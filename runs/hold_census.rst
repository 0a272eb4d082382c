.. ----------------------------------------------------------------------------
.. hold_census.rst : cells by origin, hold buffers by endpoint class
.. ----------------------------------------------------------------------------

==========================================
Cell census and hold buffers by endpoint
==========================================

1. Run
======

``make census`` (scripts/layout_census.tcl) was run on the layout built from
commit e081023, the one whose hold-fix area reads 7.34% in check-holdfix. The
script sorts every instance of 6_final.odb by the step that made it, follows
each hold buffer forward to the register, macro and port pins that it feeds,
and times those pins at FF with the flow's constraints (constraints/rxdf.sdc
on the built tree) twice: once as laid out, and once in a copy of the
database with every hold buffer removed. Both timings use parasitics
estimated from placement, because the routed wires no longer fit once the
buffers are gone. A second run with the flow's SPEF for the repaired case
gave the same worst slack over all classes (8.9 ps) and class figures within
4.5 ps of these. The run takes about 10 s. The path lines in section 4 come
from report_checks on the copy without hold buffers, set up in the same way.

2. Cells by origin
==================

The netlist is flat, and only registers, clock gates and macros keep their
hierarchical names. Each logic cell is counted with the unit whose registers
drive it, or, where several units drive it, with the one of them that it
also feeds. That keeps a removal stage's shifter, which follows the stage's
input registers, with its own stage. 77 cells are driven from and feed
several units and count as shared. The table gives the census.

==================================  ======  ======  ======  ==========
Origin                              Logic   Flops   Cells   Area (um2)
==================================  ======  ======  ======  ==========
u_compactor.u_input_slice           2,034   1,544   3,578   691.8
u_compactor.u_tracker               1,854   415     2,269   340.5
u_compactor.u_fill_map              902     246     1,148   190.1
u_compactor.gen_stage[0]            6,170   678     6,848   881.0
u_compactor.gen_stage[1]            6,997   750     7,747   991.6
u_compactor.u_merge                 6,553   1,620   8,173   1,312.8
u_buffer_write                      243     116     359     62.2
u_fill_loop                         353     140     493     80.0
u_rebuilder                         3,755   4,183   7,938   2,091.8
u_column_output                     1,549   541     2,090   305.9
u_regfile                           462     204     666     120.8
u_dsp_events                        778     250     1,028   158.1
u_otn_status                        533     213     746     120.2
u_flush_dsp, u_flush_otn            55      24      79      12.2
u_rst_dsp, u_rst_otn, u_rst_cfg     18      9       27      3.8
shared                              77      0       77      7.9
synthesized logic and registers     32,333  10,933  43,266  7,370.9
clock gates                                         149     39.1
clock tree buffers                                  1,122   322.5
clock branch and delay buffers                      29      3.2
scan enable tree                                    477     45.3
hold buffers                                        8,007   635.2
repair buffers                                      1,780   162.0
repair logic                                        242     33.5
port buffers                                        561     40.9
tie cells                                           694     30.4
placed standard cells                               56,327  8,683.0
tap and end cells                                   2,731   79.6
macros                                              10      2,715.3
==================================  ======  ======  ======  ==========

Of the 10,933 flops, 10,807 are scan flops (3,941.0 um2, 0.365 um2 each) and
126 are synchronizer flops. The placed count equals the 56,327 of the
sign-off run, which leaves tap cells out, and the 63,152 fillers and decaps
are counted by neither. Of the 44,106 cells of the synthesized netlist,
31,093 are in the layout as they were, 10,807 were swapped to scan flops,
1,525 were resized by repair (25.7 um2 in all) and 681 were replaced or
removed by the flow's repair and tie steps. Synthesis left two tie cells,
where the layout has one for each tied macro pin.

3. Hold buffers by endpoint class
=================================

A buffer belongs to the class of the endpoint that it feeds whose unrepaired
slack is worst. A register data pin takes its class from its worst hold path
without the buffers: from an input port, between clk_cfg and clk_dsp, or
within one clock, by the unit of the capturing register. The table gives
count, area and the worst hold slack at FF of the endpoints in each class.

===============================================  =======  ==========  =========  ==========  ========
Class                                            Buffers  Area (um2)  Endpoints  Unrepaired  Repaired
===============================================  =======  ==========  =========  ==========  ========
scan inputs (SI)                                 5,899    452.1       5,404      -30.0 ps    11.1 ps
macro write inputs                               437      35.6        292        -6.1 ps     20.6 ps
macro read inputs                                40       3.4         71         -16.7 ps    25.1 ps
clk_cfg and clk_dsp, 1:2                         14       1.2         7          -1.5 ps     23.6 ps
input ports                                      1,483    133.2       549        -26.4 ps    8.9 ps
output ports                                     36       2.6         46         +17.0 ps    24.0 ps
synchronizers                                    7        0.5         7          +5.2 ps     14.8 ps
register to register, u_compactor.gen_stage[0]   55       4.0         56         +8.7 ps     16.4 ps
register to register, u_compactor.u_fill_map     2        0.1         2          +17.1 ps    28.4 ps
register to register, u_compactor.u_input_slice  34       2.5         34         +8.8 ps     18.6 ps
all hold buffers                                 8,007    635.2       6,468      -30.0 ps    8.9 ps
===============================================  =======  ==========  =========  ==========  ========

4. Which classes dominate, and why
==================================

Scan inputs take 74% of the hold buffers and input ports 19%. The
requirements named the useful skew on the macro and fill loop registers, the
1:2 paths and the scan chains as the sources of hold repair. The macro inputs
take 6% and the 1:2 paths 0.2%, and the fill loop's offset shows in the scan
class, as its worst link below shows.

A scan input is driven straight from the QN of its neighbour in the chain,
with no logic between. At FF the flop's clock to QN is about 31 ps, its SI
hold time about 5 ps and the hold uncertainty 8 ps, so every link whose
capture clock arrives more than about 18 ps after its launch clock needs a
buffer. Half the 10,807 links have one. The worst runs from a fill loop
register on its offset branch, planned 40 ps early, to a register on the main
clk_otn tree:

::

    14.75  121.55 ^ clock_branch_2/Y (BUFx24_ASAP7_75t_SL)
    38.61  160.15 ^ clkbuf_0_clock_branch_2_clk/Y (BUFx24_ASAP7_75t_SL)
     1.57  161.73 ^ u_fill_loop.queue_raddr_q[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    31.48  193.21 v u_fill_loop.queue_raddr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     0.12  193.33 v u_fill_loop.qrptr_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   ...
    30.13  208.99 ^ clkbuf_leaf_11_port_buffer_clk_otn_net/Y (BUFx12f_ASAP7_75t_SL)
     1.04  210.03 ^ u_fill_loop.qrptr_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  218.03   clock uncertainty
     5.32  223.34   library hold time
          -30.02   slack (VIOLATED)

Input budgets count from the mean clock arrival at the port registers, with
a minimum input delay of 0. A port register whose clock arrives later than
that mean loses the difference, and the port buffer adds only about 14 ps.
The worst stream bit, ``s_axis_tdata[344]``, is clocked 26.9 ps after the
reference register and misses by 23.8 ps without its buffers. The worst of
the class is the col_req register of the column port, at -26.4 ps.

The 1:2 paths cost little because clk_cfg is delayed at its root to the
insertion delay of clk_dsp, as the plan intends. The register-to-register
classes, the synchronizers and the output ports read positive slack at FF
without their buffers. Most of them lie within the flow's 10 ps hold margin.
The output ports and the fill map read above it, so they were presumably
repaired on the estimates of an earlier step, before the clock offsets were
trimmed after routing. That was not traced.

5. Checks and what was not run
==============================

The script fails if a cell has no row, if a hold buffer feeds no register,
macro or port pin, if the layout holds no hold buffer, if a class has no
timed endpoint, if a hold buffer survives the removal, or if the classes do
not add up to the hold buffers of the layout. ``make census-bad`` runs it on
two small layouts in tests/cases/census_bad, and it failed on both:

::

   FAIL census: the rows hold 4 instances of 5
   FAIL census: no row for instance spare_gate
   FAIL census: hold2 feeds no register, macro or port
   layout_census failed on rxdf_census, as it must
   FAIL census: the layout holds no hold buffer
   layout_census failed on rxdf_no_hold, as it must

The remaining failure paths (a class with no timed endpoint, a surviving
buffer, totals that differ) were not seen to fail on a bad input. The 16 hold
buffers that sit between an input port and its port buffer are not taken by
the layout tool's buffer removal, and the script bypasses them itself.

The same script with the SS libraries gave -27.9 ps for the scan inputs and
-26.9 ps for the input ports without buffers, and positive slack for every
other class. The macro classes rest on the SRAMs' typical-only Liberty,
derated by 10%, so their figures are estimates. The unit of a logic cell
follows the netlist's connections and can differ from the RTL module at a
unit boundary, so the unit counts are estimates to within the cells near
such boundaries.
