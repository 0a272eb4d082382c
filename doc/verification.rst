.. ----------------------------------------------------------------------------
.. verification.rst : testbench runs, figures, coverage and mutants
.. ----------------------------------------------------------------------------

=================
RXDF verification
=================

1. Testbench
============

The self-checking testbench drives the decoder stream, a framer and the
AXI4-Lite port, and compares every column word, counter, status bit and
interrupt bit with a reference model written from *RXDF interface and
behaviour*. clk_cfg is made from clk_dsp so that their edges coincide, and
clk_otn starts at a random phase. Every run asserts the 7-cycle request
bound, that no handshake completes while its domain is in reset, and a
watchdog. The runs are listed below.

+-----------------------+-------------------------------------------------------------+
| Run                   | Content                                                     |
+=======================+=============================================================+
| workload              | sustained decoder stream at full rate with at least 512 Gb/s|
|                       | of information and some words of more than K runs; gives    |
|                       | both figures and the activity for power                     |
+-----------------------+-------------------------------------------------------------+
| rates                 | back-to-back frames across all six rate changes, gap-free   |
|                       | output and no idle input cycle                              |
+-----------------------+-------------------------------------------------------------+
| runs                  | words of more than K runs, runs longer than a word,         |
|                       | S = P = 0, maximal S and P, random short blocks             |
+-----------------------+-------------------------------------------------------------+
| reset_dsp (2 seeds)   | rst_dsp_n alone mid-frame and near a frame boundary, a      |
|                       | descriptor in the first cycle after, zero completion        |
+-----------------------+-------------------------------------------------------------+
| reset_otn (2 seeds)   | rst_otn_n alone, also just after a descriptor was queued,   |
|                       | col_req in the first cycle after                            |
+-----------------------+-------------------------------------------------------------+
| reset_cfg             | rst_cfg_n alone, an access in the first cycle after, the otn|
|                       | side's configuration after one and two writes               |
+-----------------------+-------------------------------------------------------------+
| errors                | every malformed input of the specification, section 4.3     |
+-----------------------+-------------------------------------------------------------+
| regs                  | every register and access rule, events on both clk_dsp      |
|                       | phases, CLEAR and W1C timing, RX_ENABLE                     |
+-----------------------+-------------------------------------------------------------+
| linerate              | OTUC4 at line rate with col_valid gaps, and a late framer   |
+-----------------------+-------------------------------------------------------------+
| requests              | early, late and repeated requests, REQ_IGNORED and its      |
|                       | interrupt bit                                               |
+-----------------------+-------------------------------------------------------------+

The sustained workload measures the two throughput figures. The OTUC4 frames
have I = 240 and S = P = 4, so about one word in fifteen holds more than two
fill runs, and the decoder supplies about 523 Gb/s of information. Stalls are
excused only in the exact cycles of a word's extra passes.

Three further checks run outside the sign-off command. ``make test-sync``
builds the design with a synchronizer model that adds a random cycle to each
bit that changed near the edge, and runs the reset runs with four seeds.
``make xcheck`` runs a four-state simulation in which every control output
must be known after reset, and ``make xcheck-fault`` shows it failing with
the reset pins unknown.

2. Coverage and mutants
=======================

The run (``signoff run --only mutants,coverage``) on commit 73fba4b
measured 99.4% of lines and 99.2% of branches. The mutants of that run and
of the later bench (commit 72dcaaf) are summarized below.

+-----------+---------------+-----------------+-----+
| Draw      | First bench   | Current bench   | Bar |
+===========+===============+=================+=====+
| all       | 26 of 30      | 28 of 30        | 26  |
+-----------+---------------+-----------------+-----+
| control   | 15 of 20      | 16 of 20        | 14  |
+-----------+---------------+-----------------+-----+

Six mutants still survive. None of them changes what the ports show, for the
reasons below, and they are kept as known weaknesses of the bench.

+--------+-----------------------------------------+-------------------------------------------+
| Mutant | Change                                  | Why the ports do not show it              |
+========+=========================================+===========================================+
| 15     | write clock of bank 4 inverted          | the write lands half a clk_dsp cycle      |
|        |                                         | earlier with the same values, and a word  |
|        |                                         | is read only several cycles after its     |
|        |                                         | pointer crossed                           |
+--------+-----------------------------------------+-------------------------------------------+
| 90,    | the reload of the otn configuration at  | the capture register has no reset and     |
| 101    | the end of an otn reset, made constant  | already holds the value that would be     |
|        | or dropped                              | reloaded                                  |
+--------+-----------------------------------------+-------------------------------------------+
| 11     | the otn side leaves Stop without seeing | the dsp side stops within about 4.5 ns,   |
|        | the dsp side stop                       | before the otn side's dwell ends          |
+--------+-----------------------------------------+-------------------------------------------+
| 92     | Clear to Seen without the far pointers  | the far side's Seen code crosses after    |
|        | at zero                                 | its pointers, so Run never comes early;   |
|        |                                         | the sync variant also passed with it      |
+--------+-----------------------------------------+-------------------------------------------+
| 103    | tready rises only when the fill map is  | the extra stall falls only in cycles the  |
|        | free                                    | pass rule already allows                  |
+--------+-----------------------------------------+-------------------------------------------+

Mutants 11 and 92 remove safeguards of the flush order whose hazard the
bench cannot provoke, since it cannot skew one synchronizer against
another beyond the sync variant's one cycle.
