.. ----------------------------------------------------------------------------
.. bank_pins.rst : router faults at the bank pins, and their cause
.. ----------------------------------------------------------------------------

==========================
Router faults at bank pins
==========================

1. Symptom
==========

After the 12 um pin channels had routed clean once (run (d) of the clock tree
record), four of the next five runs ended with 930 to 1,220 violations, all
on M4 and V3 to V5 within 0.1 um of a bank's pin edge. The worst left 463
metal spacing, 393 end-of-line and 154 shorts on M4 after the router's last
round (its lines are kept in Tool log excerpts, section 2).

Most shorts join a signal wire to the macro's own M4 supply stripes, which
start 48 nm inside its edge. Wider channels (14 um), a wider halo (2 um),
fewer port buffers and other parasitic estimates were each tried in turn, and
none changed the count.

2. Cause
========

The faults covered every pin of some macro edges along their whole height,
and none of the others. Set against the M5 tracks (48 nm pitch), the pin
centres of the failing edges lay within 10 nm of a track, and those of the
clean edges 12 nm or more from one. The table gives the offsets of the ten
pin edges, west to east, for a clean run and a failing one.

=========  ============================================================
Run        Pin centre less nearest M5 track (nm), macros 0 to 9
=========  ============================================================
clean      +6, +18, +10, +22, +14, -22, +18, -18, +22, -14
faulty     -24, -12, -20, -8, -16, -4, -12, 0, -8, +4
=========  ============================================================

Every edge with an offset of 10 nm or less had faults, and the row had moved
only because the channel width and the core changed.

3. Fix
======

The macro row now moves each macro east by less than one M5 pitch, so that
its pin centres lie midway between two M5 tracks, and starts ten pitches
further west to make room. The next two runs routed with no violation.

Once the supply grid gained its M7 straps (first sign-off record), the router
twice stopped with 24 to 29 violations left at the same pin edges. Started
again from its own result, it cleared them in four rounds, so the routing
step now ends with that second pass.

The 14 um channels and the 2 um halo were kept, since they also leave room
for the hold buffers of the macro inputs.
