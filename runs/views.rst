.. ----------------------------------------------------------------------------
.. views.rst : hand-off views built by make and read back
.. ----------------------------------------------------------------------------

========================
Hand-off views read back
========================

1. Run
======

The flow was run from synthesis to GDS in a build folder of its own, on the
tree of commit c968ecd, and ``make views``, ``make check-views`` and ``make
check-views-bad`` were then run on its final database. The final netlist is
identical to that of the layout signed off in run release. The views below were written in four
sessions of the layout tool (SS and FF, modes func and shift) in 44 s.

=========================  ===========  ==============================================
File                       Size (B)     Content
=========================  ===========  ==============================================
rxdf.gds                   90,860,870   final layout, merged
rxdf.lef                   188,939      abstract, 1,183 signal pins, VDD and VSS on M8
rxdf.v                     7,701,655    final netlist without physical cells
rxdf_slow.lib              2,957,044    timing model at SS
rxdf_fast.lib              2,930,005    timing model at FF
rxdf_slow.spef             84,661,810   parasitics, SS session
rxdf_fast.spef             84,661,905   parasitics, FF session
rxdf_slow_func.sdc         508,178      mode func, references chosen at SS
rxdf_slow_shift.sdc        508,074      mode shift, references chosen at SS
rxdf_fast_func.sdc         498,114      mode func, references chosen at FF
rxdf_fast_shift.sdc        498,010      mode shift, references chosen at FF
rxdf_scan_chains.tsv       722,161      16 chains with domain, order, length, inversion
=========================  ===========  ==============================================

The two SPEF files differ only in how one net (``_10391_``) is split into
nodes, with the same total capacitance. The chain map was traced through the
final netlist and agrees with the order written at stitching. It found no
inverting cell between flops, so the 8 chains of clk_otn, of odd length,
invert and the other 8 do not.

2. Read-back
============

At each corner the block was first timed flat from the final database, with
the view's SPEF and the sign-off constraints of mode func. A small top, written
from the LEF's pins, then instantiated the block as a macro from the LEF and
the model of that corner, with the port drivers and loads of the view's SDC.
At 21 ports, taken from all three interfaces, the setup and hold at inputs and
the late and early clock to output at outputs were compared, each counted from
the clock edge at the clock pin with uncertainty and derates included. The
tolerance is 5 ps. The LEF's class, size, supply pins and pin edges, and a
Liberty pin for every LEF pin, were checked too.

Every compared figure agreed, as the table below summarizes. The line of
largest difference was the same at both corners.

======  ===============  ==================  ===========================================
Corner  Figures matched  Largest difference  Line of the report
======  ===============  ==================  ===========================================
SS      40 of 40         3.2 ps              ``s_axil_rready setup -39.3 -36.2 3.2``
FF      40 of 40         1.2 ps              ``s_axil_rready setup -22.6 -21.3 1.2``
======  ===============  ==================  ===========================================

A few lines of the SS report, block then model, read::

    s_axis_tdata[511]  setup          -44.8      -44.9       -0.1  match
    col_req            hold           230.4      230.4        0.1  match
    col_data[511]      c2q late       472.0      472.7        0.7  match
    s_axis_tready      c2q early      338.1      336.3       -1.8  match

The top also timed every port against its budget from the block's mean clock
arrival. All slacks were positive, and the worst of each kind are listed below
with those of the block's own timing.

=========  ======  =====  ==========  ==========  ==========  ==========
Interface  Ports   Check  SS, block   SS, model   FF, block   FF, model
=========  ======  =====  ==========  ==========  ==========  ==========
stream     input   setup  304.5       324.0       397.2       408.9
stream     input   hold   34.0        53.2        8.9         20.4
stream     output  setup  331.6       333.9       418.8       416.3
stream     output  hold   98.0        98.9        51.9        48.6
column     input   setup  331.8       357.3       416.6       432.2
column     input   hold   50.3        75.8        14.8        30.4
column     output  setup  318.3       321.6       407.8       410.2
column     output  hold   43.0        46.2        16.2        18.2
AXI4-Lite  input   setup  681.6       696.7       761.6       770.2
AXI4-Lite  input   hold   43.0        61.2        12.8        22.9
AXI4-Lite  output  setup  638.0       566.1       742.6       700.2
AXI4-Lite  output  hold   74.5        69.1        42.3        34.0
=========  ======  =====  ==========  ==========  ==========  ==========

These slacks are not held to the tolerance. The block's constraints launch
an input from the late arrival at the reference register and give
reconvergence credit against it, while the top counts from the mean, so the
top's input slacks are 8.6 to 25.5 ps larger. The AXI4-Lite output setup is
set by s_axil_awready (section 4).

3. Clock to output and the derates
==================================

In the first read-back the top set a derate of 1.0 on the macro, on the
assumption that the model carries the block's derates. The inputs agreed,
but every clock to output was about 5% short when late and 5% long when
early. The models hold the block's derates in their setup and hold values
only. Their clock-to-output arcs are nominal, and the top must derate them
like any cell's. With the top's 5% derate left on the macro, the outputs
agreed, as the SS figures below show.

=================  =========  =====  ===================  ================
Port               Figure     Block  Model, not derated   Model, derated
=================  =========  =====  ===================  ================
col_data[511]      c2q late   472.0  450.4                472.7
col_data[511]      c2q early  408.2  429.6                408.3
s_axis_tready      c2q late   404.0  385.4                404.3
s_axil_rdata[0]    c2q early  347.4  364.9                346.8
=================  =========  =====  ===================  ================

4. Ports on one net
===================

s_axil_awready and s_axil_wready are driven by one inverter. The model
cannot know the load on the other port, so its late arc takes the other port
at its limit (46.08 fF) and its early arc a lighter load than its 10 fF. At SS its late
clock to output of s_axil_awready is 507.6 ps against 398.1 ps in the block,
and its early one 308.4 ps against 328.9 ps (FF: 285.6 and 182.9 ps against
227.3 and 194.4 ps). The model is pessimistic on both checks, so the read-back
holds these two figures to a bound, not to the tolerance. The top still meets
the 890 ps budget with 566.1 ps to spare.

5. Failing case
===============

``make check-views-bad`` reads the FF model at SS. The read-back failed on
44 items, and the target passed, as it must::

    FAIL column output hold slack -81.9 ps at the budget
    FAIL col_data[511] c2q late: model 291.3, block 472.0 ps (match)
    FAIL col_req hold: model 173.7, block 230.4 ps (match)
    Read-back failed: 44 items
    the read-back failed on the FF model at SS, as it must

The chain map's own check was also run once, by hand, with the chain map of
the scan shift's bad case in place of the flow's. It stopped with
``FLW-0965 Chain 0 of the final netlist differs from the stitched order``.

6. Not checked
==============

The GDS and the netlist were not read back, and the shift-mode SDC and the
models' arcs from the scan, reset and test ports were not compared. Only 21
of 1,183 ports were compared. The models were written from the layout tool's
extraction. Timed with the parasitics of run release instead, the block's
figures at these ports moved by up to 5.4 ps (s_axis_tdata[511] setup), so
the models agree with that run's extraction to about 6 ps. The offsets
section of these SDC views holds the offsets file as it stood when they were
written, with only the clk_dsp statement. A rebuild copies the file as it
stands.
