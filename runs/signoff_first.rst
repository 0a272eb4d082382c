.. ----------------------------------------------------------------------------
.. signoff_first.rst : first timing checks and first whole sign-off run
.. ----------------------------------------------------------------------------

================================
First timing and sign-off runs
================================

1. Timing on the routed layout
==============================

The first sign-off timing check (``--only slack,electrical,clocks``) ran on
run (d) of the clock tree record, whose write clocks had landed late. Setup
met with 149 ps to spare, and the clock checks passed (22 of 22), but hold at
FF missed at 518 endpoints, all on the banks' write data:

::

   fail hold/func/FF: -0.042915 ns (at least 0), u_compactor.u_merge.gen_word_lane[4].lane_q[25]$_DFF_P_/QN
        to u_buffer.gen_bank[4].u_bank.u_ram/wdata_in[25]; 518 of 22477 endpoints miss, by 8.923 ns in all
   fail slew/func/SS: 10 pins over; worst clock_offset_7/A 0.53 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_cfg_n, rst_dsp_n, rst_otn_n

The write clocks were then built as a branch from the port and trimmed after
routing (clock tree record), and every input that reaches logic got a buffer
at its pin. The second check ran on run (f) of the bank pin record:

::

   PASS  slack        36 of 36 items passed, 294 s
   fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_cfg_n, rst_dsp_n, rst_otn_n
   figures: period_ns=0.8888 setup_slack_ns=0.14897 hold_slack_ns=0.005165

The reset ports had lost their buffers again, because the timing repair
removes buffers that it finds on paths with slack, and the reset inputs have
no hold check. The port buffers are now marked do-not-touch.

2. First whole sign-off
=======================

The first whole run (``signoff run signoff/rxdf.toml``) passed 21 checks,
among them slack, electrical, clocks, routing, lvs, placement and grid.
Setup slack was +154 ps and hold slack +1.5 ps over both modes and all
corners. These checks failed:

::

   FAIL  structure    5 of 6 items passed
        fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
   FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 94 of 'Max. vertical width of M6 : 640nm' at (51.06, 28.16) in rxdf, ...
        fail rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 9.1301 % (at most 2), 63.9 mV at u_queue.u_addr_ram.u_ram (153.004, 16.08)
        fail drop/VSS: 3.9413 % (at most 2), 27.6 mV at u_queue.u_addr_ram.u_ram (153.004, 16.08)
        note: static, with ideal supplies: VDD over its 3 pin shapes on M8; VSS over its 4 pin shapes on M8
   ERROR record       error run: runs/signoff.csv has no row for rxdf

The bench, coverage, mutants and gate simulations failed on one run of the
testbench (``test=regs``), which fails on the RTL as well. The unread inputs
are address and data bits that the register file does not decode.

Both layout faults came from the supply grid. The M8 pins were joined to the
M5 straps by stacked vias, whose M6 and M7 pads took the size of the via
arrays: 1.6 um tall on M6, where 0.64 um is the most, and with no enclosure on
M7. The same stacks were the only path from M8 down, and the three VDD straps
on M8 lay 24 um apart. The grid now has M7 straps (0.544 um, every 21.6 um),
each layer joined only to the next, and M8 straps every 6.4 um.

3. Second whole sign-off
========================

With the new grid the second whole run passed 26 checks. DRC and IR drop
passed (1.40% on VDD, 1.34% on VSS, each fed over 11 M8 pin straps), and so
did the bench, coverage, mutants and gate simulation, after the register test
was mended in the RTL. Two checks failed:

::

   FAIL  structure    5 of 6 items passed
        fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": ...
   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.001092 ns (at least 0), u_compactor.u_merge.gen_word_lane[5].lane_q[32]$_DFF_P_/QN
        to u_buffer.gen_bank[5].u_bank.u_ram/wdata_in[32]; 3 of 22477 endpoints miss, by 0.002657 ns in all

The three misses are the banks' write data at FF. The flow's estimates read
up to 11 ps more hold there than the extraction, which its margin of 10 ps
did not cover. A margin of 15 ps closed them but put the hold buffers at
9.11% of the cell area, over the limit of 8%. The routing step now extracts
the routed layout and repairs hold to 4 ps at both corners, which added 832
buffers (7.34% of the cell area in all), and routes them.

4. Final whole sign-off
=======================

The third whole run, on the layout with the hold repair after routing, passed
27 checks, with setup slack of +131 ps and hold slack of +7.3 ps over both
modes and all corners, IR drop of 1.40% (VDD) and 1.34% (VSS), and no DRC
marker beyond those of stock blocks:

::

   PASS  slack        36 of 36 items passed, 296 s
   PASS  drc          3 of 3 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1496 s
   figures: ... cell_area_um2=8683 ... power_mw=93.767 period_ns=0.8888 setup_slack_ns=0.1305 hold_slack_ns=0.007329
   SIGNOFF FAIL rxdf (not signed off): 27 passed; failed: structure

It ran with ``--record``, which wrote runs/signoff.csv. The project's own
checks passed on the same layout: clock report 0 failed (insertion 347.0 ps
at most, on clk_otn), hold-fix area 7.34%, SLVT share 2.74%, and all 16 scan
chains shifted as sent.

5. Not run or not passed
========================

The unread inputs need an entry in the sign-off configuration or a change of
the register file, which lie outside the layout flow.
