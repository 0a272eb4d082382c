.. ----------------------------------------------------------------------------
.. first_placement.rst : first full-size synthesis, placement and global route
.. ----------------------------------------------------------------------------

===========================================
First synthesis, placement and global route
===========================================

1. Synthesis
============

The complete RTL (K = 4) was synthesized at the SS corner with LVT cells,
registers kept by name and of the same polarity. The table gives the count.

=============================  ===========  ===========
Cells                          Count        Area (um2)
=============================  ===========  ===========
Flip-flops (DFFHQNx1/x2/x3)    12,519       3,655
Clock gates (ICGx1)            167          44
Other standard cells           51,500       5,489
Macros                         10           2,660
Total                          64,196       11,848
=============================  ===========  ===========

The count is about a third over the plan's 48,000 cells, and the flip-flops
are 7% over its 11,700. Of the register bits, 6,839 lie in the compactor and
4,183 in the rebuilder. The synthesis estimate put the latest path in the
compactor's descriptor tracker (``length_q``, a 31-bit count).

2. Floorplan and placement
==========================

With the 12,393 flops that become scan flops counted as SDFHx1, the cells at
the start of placement take 10,092 um2 and the macros 2,715 um2 (by their LEF).
At 52% the core is 320.06 by 76.95 um and the die 324.38 by 81.09 um. The
macro row spans the east 45% of the core, which leaves 10.3 um pin channels
between the facing banks (about 2.5 um are needed for five hold buffers an
input). The 126 synchronizer flops stay plain.

The first attempt stopped in the scan step, after global placement:

::

   [ERROR FLW-0912] rebuffer2825 reads scan_en inverted.

The timing-driven placer had buffered ``scan_en`` with inverter pairs that
include CKINVDC cells, which the step did not take for inverters, so it saw
their loads as reading the enable inverted. The step now walks through BUF,
INV and CKINV cells, keeps the parity, and replaces the placer's tree with its
own (546 BUFx4f in two levels, 24 loads each). The second attempt passed.

The chains were shared out by flop count: one chain of 198 flops in clk_cfg,
nine of 790 to 797 in clk_dsp and six of 834 to 839 in clk_otn.

3. Results
==========

The placed design holds 67,693 standard cells (10,354 um2) and 3,235 taps.
The table gives the setup slack by clock, with placement parasitics and with
those of the global route.

=========  ==================  ===================
Clock      WNS placed (ps)     WNS global route
=========  ==================  ===================
clk_dsp    +63.0               +62.1
clk_otn    +234.5              +233.5
clk_cfg    +408.6              +395.2
=========  ==================  ===================

No endpoint fails setup, so TNS is 0 on all three clocks. The closest paths
all lie in the compactor: the tracker's length count (+63 ps), the input
slice's skid valid to the fill map's block offset (+75 ps), the fill map's
group select (+86 ps) and the merge's word count (+99 ps). The removal stages
keep 100 to 150 ps. In clk_otn the read data from the banks reach the group
registers with 597 ps to spare, and the fill loop's read pointer with 412 ps.

The global route ends with 40 tracks over the adjusted capacity on 37 gcell
edges, all of which still have free tracks. The tightest area is in the
compactor at (146, 54) um, where the router finds 107% of what detailed
routing can fill, and 1.1% of the die lies above 100%. Thirteen of the edges
lie in the east zone, each over by one or two tracks: seven at the pin edges
of the desc queue macro and of banks 2 and 4, where most of the gcell lies over
the macro, and six above banks 1 to 3 (y 54 to 57 um). The router's own lines
are kept in *Tool log excerpts*.

The layout checks all passed: the starting utilization reads 51.96% on the
placed design, every chain lies in one domain and ends on its port, and the
constraint patterns all match. The placed netlist, scan chains stitched, was
proved equal to the RTL with ``scan_en`` held at 0.

4. Not run
==========

Hold, the clock tree, detailed routing and every later stage were not run.
The figures rest on ideal clocks and on the macros' typical-only Liberty,
derated by 10%, so they are estimates.
