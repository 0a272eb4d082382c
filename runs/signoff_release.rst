.. ----------------------------------------------------------------------------
.. signoff_release.rst : whole sign-off run on the final layout
.. ----------------------------------------------------------------------------

==============================
Whole sign-off run ``release``
==============================

1. Run
======

``signoff run signoff/rxdf.toml --record`` was run on the final layout of
run signoff_first (c), on the scripts and RTL of commit 08efdfb, with the
unread AXI4-Lite inputs listed (commit 7aafc43). Its verdict:

::

   SIGNOFF PASS rxdf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, signoff_first (c), had failed only ``structure`` on 32
unread inputs (address bits 1 and 0 of both AXI4-Lite channels, write data
and strobes above bit 6), which the register map never reads. Listing them
with their reason was the only change.

2. Timing
=========

The worst path of each mode, corner and check, from the run's reports, is
given below. Timing rests on the SRAMs' typical-only Liberty, derated by
10%, so the macro paths are estimates.

=====  ======  =====  =========  ======================================================================
Mode   Corner  Check  Slack      Worst path
=====  ======  =====  =========  ======================================================================
func   SS      setup  +130.5 ps  u_tracker.event_frames_dropped_q[0] to a 32-bit counter of u_dsp_events
func   SS      hold   +24.7 ps   u_merge.level_lane_q[35] to u_merge.gen_held_lane[4].lane_q[63]
func   FF      setup  +397.6 ps  s_axis_tdata[487] to its port register
func   FF      hold   +7.3 ps    u_column_output.col_data_q[78] to col_data_q[158]
shift  SS      setup  +746.1 ps  u_regfile.ctrl_q[1] to u_otn_status.xfer_q (crossing bound)
shift  FF      hold   +7.3 ps    u_column_output.col_data_q[78] to col_data_q[158]
=====  ======  =====  =========  ======================================================================

3. Other figures
================

The run's other main figures are listed below; runs/signoff.csv holds those
that the record check compares.

=========================  ==========================
Figure                     Value
=========================  ==========================
placed cells               56,327
die                        291.06 x 72.765 um
utilization (final)        58.6%
static IR drop             1.40% VDD, 1.34% VSS
power (workload)           93.8 mW, 59.5 mW in macros
router violations          0
DRC markers beyond stock   0
coverage                   99.4% lines, 99.2% branches
mutants caught             28 of 30, 16 of 20
=========================  ==========================

4. Rebuilt from the commit
==========================

A clean clone of commit 19887f9 was built by ``make gds`` (9 minutes), after
the CI run there had shown that the pin-channel blockages no longer reached
the east macro of each pair. The project's checks on that layout gave the
same figures as on the released one: hold-fix area 7.34%, SLVT share 2.74%,
insertion delay 258.8, 347.0 and 251.7 ps, and every offset as in the clock
tree document.

A whole sign-off run on that rebuilt layout passed the same 28 checks, with
the same main figures (setup +130.5 ps, hold +7.3 ps, die area 21,179 um2,
the three goals met). Its ``record`` check failed only because commit
19887f9 did not yet hold runs/signoff.csv:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxdf: run once with --record, and commit it
   SIGNOFF FAIL rxdf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The file has been committed since, with the figures of run ``release``.

