.. ----------------------------------------------------------------------------
.. removal_stages.rst : choice of the number of removal stages
.. ----------------------------------------------------------------------------

======================================
Choice of the number of removal stages
======================================

1. Runs
=======

The complete RTL was synthesized at the SS corner with LVT cells and kept
registers, once for each of K = 2, 3 and 4, on the RTL of 2026-12-20 before
any timing fix. The table gives the synthesized counts. The placed count of
K = 4 comes from the first placement (*First synthesis, placement and global
route*), which added about 3,500 cells in timing repair and the scan enable
tree.

===  ============  ==========  ===========  ====================
K    Cells         Registers   Area (um2)   Placed cells
===  ============  ==========  ===========  ====================
2    48,206        11,005      9,880        about 51,700 (est.)
3    56,444        11,753      10,887       about 60,000 (est.)
4    64,196        12,519      11,848       67,693
===  ============  ==========  ===========  ====================

2. Decision
===========

Each removal stage costs about 8,000 cells, not the plan's 5,600: ASAP7 has
no 2:1 multiplexer cell, so each bit of a shifter level takes an AO32 and its
share of the select inverters. The requirements fix the size at about 48,000
placed cells and let K move between 2 and 6. K = 2 comes nearest, so
NUM_REMOVAL_STAGES defaults to 2. A word with three or four fill runs then
takes two passes. The headroom H = K + 8 becomes 10 words.
