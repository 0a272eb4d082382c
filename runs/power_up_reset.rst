.. ----------------------------------------------------------------------------
.. power_up_reset.rst : four-state runs of the power-up reset overlap
.. ----------------------------------------------------------------------------

======================================
Run record: power-up reset overlap
======================================

1. Cause
========

Release 3.2's status loop keeps its toggle and held word through a reset of
either domain alone, so it gets its first state only from a restart, while
the otn side sees its own reset and status_stop together (*RXDF design
plan*, section 17.1). The bring-up order asked only for four cycles of each
clock, and the four-state reset check held the pins longer than that, with
the otn pin released one clk_otn edge after the others, so it never met the
case in which the overlap falls short. The bench is locked, so release 3.2's
form of it is carried by the repair patch.

Run reset-4 (commit 3ad57e3) set the check to the old minimum: clk_dsp 888
ps, clk_cfg rising at 0.888 ns + k x 1.776 ns, clk_otn rising at 0.8 ns +
k x 1.0 ns, all three pins low from 4.562 to 11.666 ns, then IRQ_ENABLE =
0x60, CTRL = 0x7, one request with col_avail at 0, and reads of REQ_IGNORED
and IRQ_STATUS 80 clk_cfg cycles later. On release 3.2's sources it failed::

   XCHECK NOTE reset pins low from 4.562 to 11.666 ns
   XCHECK FAIL at 49.728 ns: cfg output unknown: awready 0 wready 0 bresp 00 bvalid 0 arready 0 rresp 00 rvalid 0 irq x
   XCHECK NOTE REQ_IGNORED reads 0x00000001
   XCHECK FAIL at 197.136 ns: IRQ_STATUS reads 000000X0
   XCHECK FAIL at 197.136 ns: irq is x with REQ_IGNORED enabled

A probe of the same run shows why. status_stop_q rose at the clk_cfg edge
at 11.544 ns and the otn pin at 11.666 ns, before the next clk_otn edge at
11.8 ns. Both passed three clk_otn stages, so cfg_stopped rose at the edge
at which the otn reset fell, and restart never went to 1::

   PROBE 11.544 stop_q 1 cfg_stopped 0 otn_rst 1 restart 0 toggle x
   PROBE 13.800 stop_q 1 cfg_stopped 1 otn_rst 0 restart 0 toggle x

2. Fix
======

The documents now ask for all three pins low together for at least six
clk_cfg cycles at power-up (*RXDF interface and behaviour*, section 3.2, and
*RXDF integration notes*, section 2.6), and the plan derives the figure. Five
cycles cover status_stop's four cycles and one clk_otn period at the
slowest clk_otn that the interface allows, but not the reset pins' and
status_stop's path bounds of one clk_dsp period each. No RTL changed.

Run reset-6 (commit 1895e6d) holds the pins from 4.562 to 15.218 ns at the
same phase. The probe shows the restart while both resets are seen, and the
toggle cleared before the pins rose::

   PROBE 13.800 stop_q 1 cfg_stopped 1 otn_rst 1 restart 1 toggle x
   PROBE 14.800 stop_q 1 cfg_stopped 1 otn_rst 1 restart 1 toggle 0

3. Results
==========

The table gives the result of release 3.2's bench on each set of sources in
the simulator (``make xcheck``, with XCHECK_SOURCE for the patched copies).

=========================  =====================================  ====================
Sources                    Pins low for 4 clk_cfg cycles          6 clk_cfg cycles
=========================  =====================================  ====================
release 3.2 (repaired)     fails: IRQ_STATUS 000000X0, irq x      passes: 0x20, irq 1
release 3.1                passes: 0x20, irq 1                    passes
release 1.0                passes                                 passes
release 1.1, 2.1           not run                                passes
pins unknown (bad input)   fails                                  fails
=========================  =====================================  ====================

4. Gate level and not run
=========================

The check runs on RTL. The same bench was also run by hand, four-state, on
release 3.2's final netlist from run release-3.2b, with the kit's cell
models as the scan check writes them; this run is not part of the check
and is not in the Makefile. At four cycles it showed the status fault as
the RTL did (IRQ_STATUS 000000X0, irq x). At six cycles IRQ_STATUS read 0x20
and irq was 1, but col_valid, col_eof and col_otucn were unknown from
35.3 ns and s_axis_tready from 36.9 ns, where the RTL has them known.

A trace back through the netlist found one root. At the clk_dsp edge at
24.864 ns the dsp side's flush sequencer, in its clear phase, reads
far_pointers_zero from the read and queue pointer synchronizers of the
buffer write, whose 15 output flops have no reset and still hold the otn
pointers' power-up value. The otn side clears those pointers at 22.8 ns,
and the zeros reach the synchronizer outputs only at 24.864 ns, one edge
after the dsp side's four-cycle dwell in the clear phase has run out. In
RTL the unknown condition of the ``if`` keeps the phase, and at gate level
the phase flops take the unknown and pass it round the flush handshake to
the pointers, the fill loop and both ports. Loaded with a nonzero value at
24.4 ns, the 15 flops gave the seen phase at 25.752 ns as in RTL; loaded
with 0, at 24.864 ns. Both runs passed the whole check and reached the same
state from 29.304 ns, and runs from a random two-state start with seeds 1
to 4 passed too. The unknowns are therefore those of the simulation, not of
a chip. No RTL was changed for them.

The check applies one clock phase of the minimum overlap, at release 1.0's
clk_dsp period. The six cycles rest on the path bounds of the constraints,
not on the layout's reset path delays, which were not measured.

5. Release run
==============

No RTL or constraint changed, but the check is one of ``make signoff``'s
own. Run release-3.2c built commit 1895e6d from a clean clone with build/
linked to an empty folder, in 36 minutes. Both layouts were rebuilt byte
for byte (release 3.2's DEF dbab9368..., release 3.0's 5d3a509e...), all 8
own checks passed, the four-state check with the lines of run reset-6, and
sign-off gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxdf_1g25r: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run release-3.2b's: setup +64.6 ps at SS, hold +3.9 ps
at FF, power 66.44 mW, IR drop 1.07%. The views, the power census and
``signoff run --release`` were not run again. CI (.ci/run) passed its 7
steps on a clean clone of the same commit in 9 minutes 32 seconds, beside
this run.
