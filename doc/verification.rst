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
watchdog. The plusargs +dsp_ns and +otn_ns set the clock periods, clk_cfg
follows clk_dsp, and every time bound of the bench scales with the periods.
The two reset_ratio runs use them at the ends of the supported ratio range
(*RXDF interface and behaviour*, section 3.1). The runs are listed below.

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
| reset_dsp             | rst_dsp_n alone mid-frame and near a frame boundary, a      |
|                       | descriptor in the first cycle after, zero completion        |
+-----------------------+-------------------------------------------------------------+
| reset_otn             | rst_otn_n alone, also just after a descriptor was queued,   |
|                       | col_req in the first cycle after, both flush bits of STATUS |
|                       | clear once the flush bound has passed                       |
+-----------------------+-------------------------------------------------------------+
| reset_ratio,          | rst_dsp_n and rst_otn_n alone mid-frame with clk_otn at 16  |
| clk_dsp 16 ns         | times clk_dsp, a second reset of each side during the flush |
|                       | of the first at eleven offsets, and the shortest otn reset  |
|                       | begun just after a clk_dsp edge                             |
+-----------------------+-------------------------------------------------------------+
| reset_ratio,          | the same with clk_otn at 0.6 times clk_dsp                  |
| clk_otn 1.4813 ns     |                                                             |
+-----------------------+-------------------------------------------------------------+
| reset_cfg             | rst_cfg_n alone, an access in the first cycle after, the otn|
|                       | side's configuration after one and two writes, and two      |
|                       | writes of COL_ENABLE while rst_otn_n is held, both ways     |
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
bit that changed near the edge, and runs every reset run of the bench, both
reset_ratio runs included, with seeds 1 to 4. All 16 runs passed.
``make xcheck`` runs a four-state simulation in which every control output
must be known after reset, and ``make xcheck-fault`` shows it failing with
the reset pins unknown.

2. Coverage and mutants
=======================

Coverage and mutants of the current bench, which adds the reset_ratio runs
and the COL_ENABLE steps of reset_cfg, were measured by ``signoff run --only
bench,mutants,coverage`` and again by the whole sign-off of run release-1.0
(commit 766330b), with the same figures. It reached 99.6% of lines and 99.5%
of branches,
against 99.4% and 99.2% on commit 73fba4b. The branch that restarts a flush
from Seen was reached for the first time, and a copy of the design without
that branch fails both reset_ratio runs. The mutants of three benches are
summarized below.

+-----------+----------------+----------------+----------------+-----+
| Draw      | Commit 73fba4b | Commit 72dcaaf | Commit 766330b | Bar |
+===========+================+================+================+=====+
| all       | 26 of 30       | 28 of 30       | 29 of 30       | 26  |
+-----------+----------------+----------------+----------------+-----+
| control   | 15 of 20       | 16 of 20       | 16 of 20       | 14  |
+-----------+----------------+----------------+----------------+-----+

Mutant 11 lets the otn side leave Stop without seeing the dsp side stop. It
is caught by the reset_ratio run at clk_dsp 16 ns, whose shortest otn resets
pass through reset and the Stop dwell between two clk_dsp edges. The dsp side
never sees Stop, the otn side waits in Clear, and STATUS still shows the otn
flush after the flush bound. The run fails on the mutant with the
synchronizer model too, for seeds 1 to 4.

Five mutants survive. Each is listed below with the reason that no run of
the bench can show it at the ports, and each stays a known survivor.

+--------+-----------------------------------------+-------------------------------------------+
| Mutant | Change                                  | Why the ports do not show it              |
+========+=========================================+===========================================+
| 15     | write clock of bank 4 inverted          | the write lands half a clk_dsp cycle      |
|        |                                         | early with the same address and data,     |
|        |                                         | which come from registers, and a word is  |
|        |                                         | read only after its pointer has passed    |
|        |                                         | three synchronizer stages                 |
+--------+-----------------------------------------+-------------------------------------------+
| 90     | the otn configuration is reloaded in    | the capture register then follows the     |
|        | every cycle of an otn reset, not once   | held word through the reset and ends it   |
|        | at its end                              | with the same value, while the column     |
|        |                                         | port is held through the reset and flush  |
+--------+-----------------------------------------+-------------------------------------------+
| 101    | the reload of the otn configuration at  | the toggle synchronizer and the capture   |
|        | the end of an otn reset is dropped      | register have no reset and keep running   |
|        |                                         | while rst_otn_n is held, so each write    |
|        |                                         | is captured when its toggle arrives and   |
|        |                                         | the reload repeats a load already made    |
+--------+-----------------------------------------+-------------------------------------------+
| 92     | the otn side leaves Clear without its   | the dsp side clears its pointers in the   |
|        | dwell and without the dsp pointers at 0 | cycle after it enters Clear and sends     |
|        |                                         | Seen at least four cycles later, and the  |
|        |                                         | otn side runs only after it sees Seen     |
+--------+-----------------------------------------+-------------------------------------------+
| 103    | tready rises only when the fill map is  | it holds tready at 0 only in cycles in    |
|        | free                                    | which the fill map is busy with extra     |
|        |                                         | passes, a pad or a held descriptor, where |
|        |                                         | the input may stall                       |
+--------+-----------------------------------------+-------------------------------------------+

Mutants 90 and 101 were run against two new steps of reset_cfg. In each, two
CTRL writes change COL_ENABLE while rst_otn_n is held, so that the toggle ends
at its level from before the reset, and the column port is checked after the
reset (col_avail stays 0 with a frame held, or a frame is offered). Both
mutants pass them. A copy of the design that ignores toggles during the reset
and has no reload fails them. The reload would matter only if a toggle were
lost, which needs a clk_otn period longer than the five clk_cfg cycles of one
toggle level, far outside the supported ratio range.

For mutant 92, the cleared dsp pointers reach the otn side at least three
clk_dsp cycles ahead of the Seen code. Within the supported range that lead
exceeds one clk_otn period plus one clk_dsp period of crossing skew, so even a
synchronizer bit that settles a cycle late cannot make the otn side run on a
stale pointer. The shorter Clear code that the lost dwell gives is harmless,
because the dsp side also leaves Clear on Seen. Both reset_ratio runs passed
on mutant 92 with the synchronizer model, for seeds 1 to 4.

Mutant 103 drops the rule that raises tready while the skid register is
empty, so tready rises only when the fill map is free in the next cycle. The
two differ only when tready is 0, the skid register is empty and the fill map
is busy, which needs an idle input cycle or a reset just before. The specification lists
each cause of a busy fill map (a word's extra passes, a pad, a held
descriptor) as a cycle in which the input may stall, and every beat is still
taken in order. On a copy of the design with the mutant, s_axis_tready
matched the design in every cycle of all twelve runs, because the driver
keeps s_axis_tvalid high between the beats of an item. With random idle
cycles added to the driver, it differed in a few cycles of the errors and
reset_dsp runs, and both runs still passed.

3. Release 1.1
==============

Release 1.1 resets CTRL.COL_ENABLE to 0 (*RXDF release 1.1 ECO*). Its bench
is the release 1.0 bench with the changes of the ECO patch, applied to a copy
by ``make eco-source``, and keeps the twelve runs. The reference model
resets CTRL to 1. The column monitor takes COL_ENABLE as 0 from the first
reset on, so a col_avail before the first write of COL_ENABLE = 1 fails the
run. Every run reads CTRL = 1 after its starting resets, and every run but
linerate writes CTRL = 3 before its first frame.

Three checks of the monitors apply in every run.

- In cycle A + 1 of an accepted request, col_avail is 1 and col_otucn shows
  the offered n, unless a write of COL_ENABLE = 0, a cfg reset or a dsp-reset
  flush may withdraw the offer then, and the request is served in either
  case.
- col_otucn is 0 from cycle A + 2 to the first column word, and while no
  frame is offered or delivered, a frame held with COL_ENABLE at 0 included.
- awready and wready rise within eight clk_cfg cycles of the cycle in which
  awvalid and wvalid are both 1, or of the end of a cfg reset that they were
  held through. A write after a CLEAR of the otn counters is exempt, since
  the specification gives it no bound.

The checks added to each run are listed below.

+-------------+-----------------------------------------------------------------+
| Run         | Added checks                                                    |
+=============+=================================================================+
| linerate    | The first OTUC4 frame arrives at line rate with COL_ENABLE at   |
|             | 0. col_avail stays 0, and the input may stall only once the     |
|             | words taken in, less the two groups that the column side holds, |
|             | reach 118, and never takes more than 128. After the write of 1  |
|             | the held frame is offered and delivered.                        |
+-------------+-----------------------------------------------------------------+
| reset_dsp   | CTRL = 1 written in the first cfg cycle after a dsp reset in    |
|             | mid-frame holds the frames after the flush. A request swept     |
|             | across the cycle in which the flush withdraws the offer, until  |
|             | one lands in the last cycle with col_avail at 1, is accepted    |
|             | and delivered as 239n zero words, counted in FRAMES_ZEROED and  |
|             | FRAMES_OUT.                                                     |
+-------------+-----------------------------------------------------------------+
| reset_otn   | A write in the first cfg cycle after an otn reset, against the  |
|             | value that the reset reloads, both ways. An otn reset with      |
|             | COL_ENABLE at 0 and frames arriving keeps col_avail at 0 until  |
|             | the write of 1. A CTRL write swept from four cfg cycles before  |
|             | the end of an otn reset to eight after, both ways: the last     |
|             | value written holds.                                            |
+-------------+-----------------------------------------------------------------+
| reset_cfg   | A cfg reset during a column frame, which completes with its own |
|             | data. A cfg reset with a frame offered: col_avail falls within  |
|             | 40 clk_cfg and one clk_otn cycle of the reset's end, a request  |
|             | in the first cycle at 0 is ignored and counted, a request swept |
|             | across the fall is served while col_avail is 1 on the pin, and  |
|             | the frame is offered again after the write of 1. CTRL = 3       |
|             | written in the first cycle after a cfg reset. All three resets  |
|             | released in five orders (cfg, otn, dsp; otn, dsp, cfg late;     |
|             | dsp, then cfg with otn; cfg with otn, then dsp; all at once),   |
|             | each followed by two frames with no offer until the write of 1. |
+-------------+-----------------------------------------------------------------+
| requests    | A write of COL_ENABLE = 0 withdraws an offer, and a request     |
|             | swept across that cycle, until one lands in the last cycle with |
|             | col_avail at 1, is accepted and delivered in full.              |
+-------------+-----------------------------------------------------------------+
| regs        | CTRL after a write without byte 0, with reserved bits and with  |
|             | every bit written, and writes offered two to five cycles after  |
|             | a CTRL write.                                                   |
+-------------+-----------------------------------------------------------------+

The bench, coverage, mutants and netlist simulation of both releases were
measured by ``signoff run`` on both configurations in run release-1.1, and
are summarized below.

+------------------------+------------------------------+------------------------------+
| Figure                 | Release 1.0                  | Release 1.1                  |
+========================+==============================+==============================+
| bench, 12 runs         | all pass, 956 cycles, 0      | all pass, 956 cycles, 0      |
|                        | stalls                       | stalls                       |
+------------------------+------------------------------+------------------------------+
| coverage               | 99.6% lines, 99.5% branches  | 99.6% lines, 99.5% branches  |
+------------------------+------------------------------+------------------------------+
| mutants                | 29 of 30, 16 of 20           | 29 of 30, 17 of 20           |
+------------------------+------------------------------+------------------------------+
| netlist simulation     | 24 of 24 items               | 24 of 24 items               |
+------------------------+------------------------------+------------------------------+

Mutant 101, which drops the reload of the otn configuration at the end of an
otn reset, is now caught by reset_cfg. In the step where the otn reset ends
while rst_cfg_n is still held, the design loads COL_ENABLE = 0 from the cfg
side's reset value, and the mutant keeps the 1 from before the reset and
offers a frame. Mutants 15, 90, 92 and 103 survive, for the reasons of
section 2. For mutant 90 the reload in every cycle of the reset ends with the
value that the design loads at its end, and the CTRL write swept around the
end of the otn reset does not tell them apart either.

``make test-sync`` runs on release 1.0's sources only. The reset runs and
requests of the 1.1 bench were run with the simulator and the synchronizer
model of tests/sync for seeds 1 and 2 outside the make targets, and passed.

4. Release 2.0 grade
====================

Release 2.0 is release 1.1's function at clk_dsp 1.25 GHz and clk_cfg
625 MHz (*RXDF design plan*, section 13). Its testbench is release 1.1's,
locked and unchanged, and sign-off runs it at the grade's clocks with
signoff/rxdf_1g25.toml. Every run but one gets +dsp_ns=0.8, so clk_cfg
follows at 1.6 ns, and clk_otn keeps 1 ns. The two reset_ratio runs keep the
ends of the supported ratio range against the grade's clk_dsp. The fast-otn
run slows clk_dsp to 16 ns instead, and the slow-otn run slows clk_otn to
1.3333 ns, as given below.

=======================  =======  =========  =======  ===================
Run                      clk_dsp  clk_otn    clk_cfg  clk_otn frequency
=======================  =======  =========  =======  ===================
reset_ratio, fast otn    16 ns    1 ns       32 ns    16 times clk_dsp
reset_ratio, slow otn    0.8 ns   1.3333 ns  1.6 ns   0.6 times clk_dsp
=======================  =======  =========  =======  ===================

The sustained workload gives otuc4_frame_cycles 956 and input_stall_cycles 0
at the grade's clocks. The whole sign-off of run grade-c measured the bench,
coverage, mutants and netlist simulation of the grade, and its results are
summarized below beside those of release 1.1.

+------------------------+------------------------------+------------------------------+
| Figure                 | Release 2.0, run grade-c     | Release 1.1, run release-1.1 |
+========================+==============================+==============================+
| bench, 12 runs         | all pass, 956 cycles, 0      | all pass, 956 cycles, 0      |
|                        | stalls                       | stalls                       |
+------------------------+------------------------------+------------------------------+
| coverage               | 99.6% lines (931 of 935),    | 99.6% lines, 99.5% branches  |
|                        | 99.5% branches (387 of 389)  |                              |
+------------------------+------------------------------+------------------------------+
| mutants                | 29 of 30, 17 of 20           | 29 of 30, 17 of 20           |
+------------------------+------------------------------+------------------------------+
| netlist simulation     | 24 of 24 items               | 24 of 24 items               |
+------------------------+------------------------------+------------------------------+

The netlist simulation ran all twelve runs on the synthesized and on the
final netlist of grade-c. The four lines and two branches that no run
reaches are in the descriptor tracker. The mutants were drawn in release
1.1's patched sources, and sign-off also proved one mutant of the whole draw
equivalent to the design. Mutants 15, 90, 92 and 103 survive, as in release
1.1, for the reasons of section 2.

``make xcheck`` ran on release 1.1's patched sources, the copy that ``make
eco-source`` writes, which are also the grade's. No control output was
unknown after reset. Its testbench fixes clk_dsp at 1.125 GHz, which a
zero-delay four-state run does not depend on. ``make test-sync`` and the
runs with the synchronizer model of section 3 were not repeated at the
grade's clocks.

5. Release 2.1
==============

Release 2.1 runs the same locked testbench on its own sources, release
1.1's with power/clock_gating.patch applied (``make power-source``), with
every run at the grade's clocks as in section 4. The patch adds clock gates
in front of the register file ports and the tracker's divider and pending
descriptor, and changes no function, so every run and figure of release 2.0
applies unchanged. The whole sign-off of run power-b measured the bench,
coverage, mutants and netlist simulation on those sources, and its results
are summarized below beside release 2.0's.

+------------------------+------------------------------+------------------------------+
| Figure                 | Release 2.1, run power-b     | Release 2.0, run grade-c     |
+========================+==============================+==============================+
| bench, 12 runs         | all pass, 956 cycles, 0      | all pass, 956 cycles, 0      |
|                        | stalls                       | stalls                       |
+------------------------+------------------------------+------------------------------+
| coverage               | 99.5% lines (929 of 934),    | 99.6% lines (931 of 935),    |
|                        | 99.2% branches (384 of 387)  | 99.5% branches (387 of 389)  |
+------------------------+------------------------------+------------------------------+
| mutants                | 29 of 30, 17 of 20           | 29 of 30, 17 of 20           |
+------------------------+------------------------------+------------------------------+
| netlist simulation     | 24 of 24 items               | 24 of 24 items               |
+------------------------+------------------------------+------------------------------+

The five lines and three branches that no run reaches are in the
descriptor tracker, as in release 2.0. The draw of release 2.1's sources
put two mutants on the new gates. Mutant 15 inverts bank 4's gated write
clock and is caught by the rates run. Mutant 14 holds bank 3's read gate
open (buffer_ren_q stuck at 1 at its enable) and survives, because the
register file still qualifies every read with its own enable, so no output
changes (design review finding P3). The bench is locked from release 2.0,
so it gets no new run. The power census's rate check below fails on a gate
left open in the same way (its bad case opens bank 3's write gate), but the
mutant itself was not run through the census. Mutants
90, 92 and 104 survive for the reasons of section 2, 104 being the input
slice's tready rule that release 2.0's draw numbered 103. Sign-off also
proved one mutant of the draw equivalent to the design.

The register files still qualify every access with their own enables, so a
gate that fails open changes no output, and neither the testbench nor the
netlist simulation can see it. The power census checks the gates instead:
on the workload's activity of run power-b, each of the 20 gated register
file clocks toggles at twice its enable's duty times its clock, within
0.015%, and a copy of that activity with one gate's clock running free
fails the check (``make power-census-bad``).

``make xcheck XCHECK_SOURCE=build/power/source`` found no control output
unknown after reset on release 2.1's sources. ``make test-sync`` was not run
on them.

6. Release 3.0
==============

Release 3.0 runs the locked testbench on release 2.1's sources, with every
run at the grade's clocks as in section 4. Its function is release 2.1's,
so every run and figure of section 5 applies. The layout adds spare cells,
which the netlist simulation runs as they stand: every spare input is tied
low, the spare flops are clocked and hold a constant, and no spare output
is loaded, so no port sees them. The whole sign-off of run release-3.0
measured the bench, coverage, mutants and netlist simulation, and its
results are summarized below beside release 2.1's.

+------------------------+------------------------------+------------------------------+
| Figure                 | Release 3.0, run release-3.0 | Release 2.1, run power-b     |
+========================+==============================+==============================+
| bench, 12 runs         | all pass, 956 cycles, 0      | all pass, 956 cycles, 0      |
|                        | stalls                       | stalls                       |
+------------------------+------------------------------+------------------------------+
| coverage               | 99.5% lines (929 of 934),    | 99.5% lines (929 of 934),    |
|                        | 99.2% branches (384 of 387)  | 99.2% branches (384 of 387)  |
+------------------------+------------------------------+------------------------------+
| mutants                | 29 of 30, 17 of 20           | 29 of 30, 17 of 20           |
+------------------------+------------------------------+------------------------------+
| netlist simulation     | 24 of 24 items, with the     | 24 of 24 items               |
|                        | spare cells                  |                              |
+------------------------+------------------------------+------------------------------+

The draw of mutants is release 2.1's, and the same four survive (14, 90, 92
and 104) for the reasons of section 5.

The spare cells are checked by the project's own scripts rather than by a
simulation. ``make check-floorplan VARIANT=1g25n`` holds their types, ties,
fixed placement, share of area and reach on the placed design, and fails on
a layout without them (``make check-floorplan-bad``). ``make spare-cells
VARIANT=1g25n`` lists them on the final layout and fails on a spare with an
open input (``make spare-cells-bad``). ``make xcheck
XCHECK_SOURCE=build/power/source`` found no control output unknown after
reset on release 3.0's sources, which are release 2.1's.

7. Release 3.1
==============

Release 3.1 runs release 3.0's testbench with eco/irq_out_enable.patch
applied after release 1.1's and release 2.1's patches (``make
irq-source``), at the grade's clocks. The patch adds IRQ_OUT_ENABLE to the
reference model (CTRL_RESET becomes 0x5, and irq_level() gives the irq that
CTRL, IRQ_STATUS and IRQ_ENABLE call for) and to the bench, which keeps a
three-bit CTRL and writes 0x5 and 0x7 where it wrote 0x1 and 0x3, so that
the earlier checks still run with irq enabled. The design file keeps its 12
runs, and the new checks stand in the runs listed below.

+---------------------------------------------------+-----------+
| Check                                             | Run       |
+===================================================+===========+
| CTRL reads 0x5 after the first reset; irq is 0 in | every run |
| every cycle while IRQ_OUT_ENABLE is 0 and while   |           |
| the cfg logic is in reset; CTRL against the model |           |
+---------------------------------------------------+-----------+
| With bit 3 pending, a write of 0 drops irq and a  | regs      |
| write of 1 raises it exactly one clk_cfg edge     |           |
| after the edge that raises bvalid; writes of      |           |
| IRQ_ENABLE move irq at that edge, as in 3.0       |           |
+---------------------------------------------------+-----------+
| CTRL writes without byte 0 change neither CTRL    | regs      |
| nor irq, at both values of bit 2                  |           |
+---------------------------------------------------+-----------+
| Events while silenced set bits 0, 3 and 5, which  | regs      |
| IRQ_STATUS returns; writing 1 then raises irq     |           |
+---------------------------------------------------+-----------+
| A CTRL write swept across the edge that sets a    | regs      |
| dsp bit (a discarded word) and an otn bit (an     |           |
| ignored request): no event is lost, one lands on  |           |
| the CTRL edge itself, irq is never early          |           |
+---------------------------------------------------+-----------+
| A dsp or otn reset alone in mid-frame leaves CTRL | reset_dsp,|
| as written and irq gated; a write of 1 raises it  | reset_otn |
+---------------------------------------------------+-----------+
| A cfg reset with IRQ_OUT_ENABLE at 0, and with    | reset_cfg |
| irq high: irq is 0 in and after it, CTRL reads    |           |
| 0x5, and a pending bit raises irq once            |           |
| IRQ_ENABLE is written again                       |           |
+---------------------------------------------------+-----------+

Each new check was seen to fail on a wrong copy of the RTL, made outside
the sources and run in the simulator: bit 2 resetting to 0, irq not gated,
the gate one edge early and one edge late, bit 2 written without byte 0's
strobe, bit 2 read as 0, an otn sticky set lost in a CTRL write, a CTRL
write decoded as a W1C, a dsp or an otn reset setting bit 2, and bit 2 not
writable. Each copy failed at least one run, and release 3.0's RTL fails
regs and reset_cfg under the patched bench. The 12 runs passed in the
simulator and in its Verilator front end at the defaults and at the grade,
and regs with seeds 2 to 8 at both clock sets. The workload gives 956
cycles and no stall.

The bench does not compare the edge at which CTRL[1:0] take a write with
bit 2's, since those bits act at the pins only some 40 clk_cfg cycles later
on the otn side, and it judges irq in every cycle only while
IRQ_OUT_ENABLE is 0. The sweep against the otn bit finds the CTRL edge
within four of its eight passes at the clocks tried; at another clock ratio
it would fail with "did not reach the edge" rather than pass without the
case.

``make xcheck XCHECK_SOURCE=build/irq/source`` found no control output
unknown after reset on release 3.1's sources.

Run release-3.1 ran sign-off's function checks on release 3.1 at commit
a674abd (*Release run release-3.1*): the bench passed 17 of 17 items, the
bench on the fresh synthesis and on the ECO's final netlist (gatesim) 24
of 24, and coverage was 99.5% of lines and 99.2% of branches. Mutants
were caught 29 of 30 in the whole design and 16 of 20 in the control
logic, against bars of 26 and 14. None of the 50 mutants drawn lay in the
new logic (ctrl_q[2], the irq gate or the read-back term), so the wrong
copies above are the only mutation test of it. Mutants 14, 90, 92 and 104
survive as on release 3.0, for the reasons of sections 2 and 5.

Mutant 102 drops the reload of the otn configuration at the end of an
otn reset. On release 3.0 reset_cfg catches it in the step with all three
resets and cfg released last, whose otn side must give up a COL_ENABLE of
1. On release 3.1 it survived: the new step before it, with its CTRL write
and two cfg resets, left COL_ENABLE at 0 on both sides, so the missing
reload no longer changed what the otn side held. Commit c88bccb ends the
new step by writing COL_ENABLE 1 again and waiting for the held frames,
as the step before it does. In the simulator, reset_cfg then fails on a
copy of release 3.1's RTL with that mutation (col_avail 1 while
COL_ENABLE is 0, seeds 1 to 3), as it does on release 3.0 with the old
bench. On the unmutated sources the ten tests pass with seed 1 at the
defaults and at the grade, and so do the two reset_ratio runs of the
design file. Sign-off's bench check passed 17 of 17 on commit 03a9151,
which holds the new step, in release 3.1's release run. That run's
mutants check had not ended when this was written, so the catch of mutant
102 rests on the simulator runs above.

8. Release 3.2
==============

Release 3.2 runs release 3.1's testbench with repair/otn_status_last_desc.patch
applied on top (``make repair-source``), at the grade's clocks. The patch
changes the bench in three ways.

- After an otn reset the otn sticky bits are marked unknown only if an
  event of their kind was counted in the 40 clk_cfg cycles and 4 clk_otn
  cycles before rst_otn_n fell, or while it was low, since such an event
  may still be in flight. Every other bit is judged exactly. The mark after
  a cfg reset is unchanged. The model also sets bit 6 when the zero words
  of a frame start, and when an otn reset cuts a zeroed frame.
- otn_status_reset, 400 rounds. Each round clears bits 5 and 6, stretches
  one low phase of clk_otn by a random 1/32 to 63/32 of a clk_dsp period,
  pulls rst_otn_n low for 4 to 11 clk_otn cycles at a start that steps over
  24 clk_otn cycles in sixteenths of a cycle, and then makes one event:
  alternately an ignored request 4 to 400 clk_otn cycles after the reset,
  or a frame cut by a dsp reset, which the column side completes with
  zeros. 80 clk_cfg cycles later it compares REQ_IGNORED, FRAMES_ZEROED,
  FRAMES_OUT, bits 5 and 6 and irq with the model.
- last_desc_flush, 76 rounds at the default periods. Each round offers one
  descriptor, with I, S, P and n new each time, from 3 clk_otn cycles
  before rst_otn_n falls (low for 30 cycles) to 12 after, in steps of a
  third of a clk_dsp period. It reads FRAMES_DROPPED to learn whether the
  frame was dropped, checks that the column port agrees, and compares
  LAST_DESC0 and LAST_DESC1 with the frame that FRAMES_IN counted last.

A run may name several tests, separated by colons, so the design file keeps
its 12 runs, which sign-off allows at most. The first may be any test, and
otn_status_reset and last_desc_flush may follow it, run in that order:
both follow reset_otn, and otn_status_reset also follows the reset_ratio
run with clk_otn at 0.6 times clk_dsp's frequency.

The counter check runs in a process of its own, and the test that calls it
waits until it ends. Sign-off's simulator copies each task into the main
sequence at every call, and with the check called in place at its 49 calls
the bench took over an hour to compile. A check started while another runs
fails the bench.

Both tests were seen to fail on release 3.1's RTL under the new bench and
to pass on the repaired RTL, in the simulator:

==============================================  =====================  =======================  ==========
Run (grade's periods unless given)              Release 3.1's RTL      Repaired RTL             Fault
==============================================  =====================  =======================  ==========
reset_otn:otn_status_reset:last_desc_flush      1 bit lost, LAST_DESC  pass                     both
                                                wrong 3 times
reset_ratio:otn_status_reset, clk_otn 1.3333    6 bits lost            pass                     status
reset_otn:... at release 1.0's periods          LAST_DESC wrong 3      pass                     LAST_DESC
                                                times, no bit lost
otn_status_reset alone, 1.106 / 0.692 ns        21 bits lost           pass                     status
otn_status_reset alone, 0.8888 / 0.6173 ns      20 bits lost           pass                     status
==============================================  =====================  =======================  ==========

The status fault shows only where the reset meets a word in flight, so its
test finds it by chance: at 0.8 and 1.0 ns the reset_otn run lost 1 bit in
400 rounds with seed 1 and none with seeds 3 to 6, while the reset_ratio
run at 0.8 and 1.3333 ns lost 6. The two runs of the alone rows, at periods
whose phases drift, were those of the bench's first form, which sign-off
does not run. All 12 runs pass on the repaired sources at the grade's and at
release 1.0's periods, and so do the bench's other 10 tests, unchanged, on
release 3.1's RTL under the narrower mark.

The repair patch also gives the four-state bench a power-up reset at the
shortest overlap that *RXDF interface and behaviour*, section 3.2, allows.
All three pins fall together 122 ps after a clk_cfg edge and rise together
six clk_cfg cycles later, and clk_otn is phased so that its next edge comes
256 ps after status_stop rises. Every control output must be known from the
fourth edge of its clock after the pins fall. The bench then makes one
request with col_avail at 0, and REQ_IGNORED must read 1, IRQ_STATUS 0x20
and irq 1, which shows the first status word crossing. ``make xcheck
XCHECK_SOURCE=build/repair/source`` found no control output unknown after
reset, and a probe of the same run saw the restart clear the status toggle
at 14.8 ns, before the pins rose at 15.218 ns. With the pins unknown the
check fails. The check runs on RTL. On release 3.2's netlist the same bench
leaves the column port's and the decoder stream's handshakes unknown after
reset, because the flush sequencer reads unreset synchronizers once, where
either value gives the same result (*Run record: power-up reset overlap*).

In run release-3.2b, sign-off's bench check passed all 12 runs of the
repaired bench on the repaired RTL (17 of 17 items), coverage was 99.47% of
lines and 99.23% of branches, and 29 of 30 mutants and 17 of 20 control
mutants were caught (survivors 14, 90, 92 and 104, as on release 3.0). The
bench compiled in 4 min 51 s with sign-off's command line, against over an
hour before the counter check got its own process.

The tests do not cover K = 6, which is a parameter of the RTL, nor an otn
event within the 4-cycle margin of the in-flight mark, and no run makes an
otn reset cut a zeroed frame. FRAMES_ZEROED events come 150 clk_otn cycles
or more after the reset, since a frame must be offered first.

