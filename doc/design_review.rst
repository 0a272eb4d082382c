.. ----------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their cover
.. ----------------------------------------------------------------------------

==================
RXDF design review
==================

1. Scope
========

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. They worked concrete cases through it by hand
and reported only faults they could show. A second reading of the plan and
the requirements added the cases C1 to C3. The plan was changed as each fix
says. The cover column names the bench run (``+test=NAME``), flow run or
script that shows the case, and section 3 gives the state of each.

2. Findings
===========

The findings and their fixes are listed below.

+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Cover                                     |
+=====+==========+===========================================+===========================================+===========================================+
| R1  | serious  | At the OTUC4 line rate the buffer loses   | col_valid may fall inside a frame.        | bench linerate (gaps checked against the  |
|     |          | about 170 words during a 956-word read    | col_avail added. The 7-cycle bound holds  | model), workload (otuc4_frame_cycles),    |
|     |          | against 128 of depth, so a frame cannot   | for requests made with col_avail high,    | the 7-cycle assertion in every run        |
|     |          | be delivered gap-free.                    | and 956 in 956 while the decoder supplies |                                           |
|     |          |                                           | at least 512 Gb/s of information.         |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R2  | moderate | Holding one group before the request      | Two groups are held before col_avail      | bench rates (all six rate changes,        |
|     |          | leaves two empty cycles after each frame  | rises, and the captured request feeds the | gap-free output asserted)                 |
|     |          | start.                                    | read decision.                            |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R3  | moderate | The stall figure counted stalls that the  | Multi-pass words and headroom stalls are  | bench workload (input_stall_cycles = 0)   |
|     |          | pipeline causes by design.                | excluded from input_stall_cycles.         |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R4  | moderate | A one-cycle clk_dsp strobe can fall       | dsp events are counted in clk_dsp. cfg    | bench regs (events on both phases,        |
|     |          | between two clk_cfg edges, and a clk_cfg  | strobes are qualified so each acts once.  | back to back, CLEAR once)                 |
|     |          | strobe acts twice in clk_dsp.             |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R5  | moderate | A queue entry pushed at tlast deadlocks,  | The entry is pushed with the descriptor   | bench linerate (late framer, buffer full  |
|     |          | since every frame is longer than the      | beat. The outcome is a separate event.    | before the first read)                    |
|     |          | buffer.                                   |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R6  | serious  | With asynchronous assertion a port stays  | Resets are sampled by their synchronizer, | bench reset_dsp, reset_otn, reset_cfg     |
|     |          | ready for one edge after its reset, and   | and port handshake registers clear one    | (no handshake in reset, access in the     |
|     |          | the peer counts a transfer that is lost.  | edge before the logic.                    | first cycle after)                        |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R7  | serious  | A one-sided reset clears a pointer while  | The reset raises a flush. Pointers clear  | bench reset_dsp, reset_otn; the sync      |
|     |          | the other side still reads it, and a      | only after both sides stop, and neither   | variant with a random extra cycle per bit |
|     |          | stale partial Gray value reads as 255     | side moves until both have seen zero.     | (make test-sync)                          |
|     |          | words.                                    |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R8  | moderate | A toggle transfer loses a one-sided reset | The end of each reset counts as an event  | bench reset_cfg (otn reset after one and  |
|     |          | after an even number of writes.           | on both sides.                            | after two writes, cfg reset alone)        |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R9  | moderate | With scan_en held at 1 the timer passes   | The flow times one SDC with scan_en and   | signoff slack in mode shift at FF         |
|     |          | no edge through an ICG, so hold into      | test_mode free. Case analysis is applied  |                                           |
|     |          | gated banks is never repaired.            | only in the sign-off modes.               |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R10 | serious  | A full mux at each column output bit      | Two-level interleave onto one 512-bit OR  | global route of the placement with no     |
|     |          | needs about 2,030 wires across the east   | bus, about 800 wires a cut.               | overflow in the east zone, congestion     |
|     |          | zone against 1,860 tracks.                |                                           | picture committed                         |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R11 | serious  | The far sinks lie about 306 um from the   | LVT logic, LVT or SLVT tree cells, an M7  | first clock tree run (insertion and skew  |
|     |          | clock pins, and an RVT tree exceeds the   | trunk, east-end offsets early.            | script), placed setup at SS               |
|     |          | 350 ps insertion limit.                   |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R12 | moderate | Adding 2.5 mW a macro on top of its       | The drop is judged on the Liberty power,  | signoff ir at the first full pass         |
|     |          | Liberty power double counts, and a grid   | and the macro grid is sized for about     |                                           |
|     |          | for 3.6 mA a bank drops 15 mV at 9 mA.    | 9 mA a bank.                              |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R13 | moderate | The cell area estimate was too small, so  | 0.365 um2 a scan flop and 0.12 um2 other  | scripts/check_floorplan.tcl at the first  |
|     |          | the planned core would start near 60%.    | cells. 52% is defined on the netlist at   | placement                                 |
|     |          |                                           | the start of placement, scan flops in.    |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| C1  | serious  | After a flush the writer clears, sees the | Phase 3 (seen) before phase 4 (run): no   | bench reset_dsp, reset_otn; make          |
|     |          | reader's zero and pushes at once, so its  | side moves a pointer until the other has  | test-sync                                 |
|     |          | zero lasts 888.8 ps and a 1000 ps sampler | seen its zero.                            |                                           |
|     |          | can miss it and wait for ever.            |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| C2  | serious  | A dsp reset in mid-frame leaves the       | The otn side completes an accepted column | bench reset_dsp (zero completion and      |
|     |          | framer waiting for the rest of the frame  | frame with zero words to its 239n words   | FRAMES_ZEROED)                            |
|     |          | and the deframer waiting for col_req.     | and col_eof, and counts it.               |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| C3  | serious  | An otn reset just after frame N+1's       | Every frame whose descriptor was accepted | bench reset_otn (flush at a frame         |
|     |          | descriptor was queued erases its entry,   | before the flush ended is discarded at    | boundary)                                 |
|     |          | yet N+1 is written, so the buffer fills   | the input to its end.                     |                                           |
|     |          | and the block hangs.                      |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

3. State
========

The state of each cover on the final layout is given below. Its layout
figures are those of run release-1.0.

+-----+-------------------------------------------------------------------------+
| ID  | Result                                                                  |
+=====+=========================================================================+
| R1  | linerate passes with gaps inside frames; workload gives 956 cycles; the |
|     | 7-cycle bound holds in every run                                        |
+-----+-------------------------------------------------------------------------+
| R2  | rates passes, gap-free across all six rate changes                      |
+-----+-------------------------------------------------------------------------+
| R3  | workload gives input_stall_cycles = 0, with exact pass accounting       |
+-----+-------------------------------------------------------------------------+
| R4  | regs passes, events on both phases and back to back                     |
+-----+-------------------------------------------------------------------------+
| R5  | linerate passes with the late framer                                    |
+-----+-------------------------------------------------------------------------+
| R6  | reset_dsp, reset_otn and reset_cfg pass, with the handshake assertions  |
+-----+-------------------------------------------------------------------------+
| R7  | reset runs pass, with clk_otn at 16 and at 0.6 times clk_dsp too; the   |
|     | sync variant passed 16 of 16 runs (4 seeds each)                        |
+-----+-------------------------------------------------------------------------+
| R8  | reset_cfg passes after one and after two writes                         |
+-----+-------------------------------------------------------------------------+
| R9  | Sign-off hold in mode shift at FF: +9.7 ps, on a scan hop between two   |
|     | rebuilder group registers (run release-1.0).                            |
+-----+-------------------------------------------------------------------------+
| R10 | Not met, and listed as open. Three attempts missed (*Run record:        |
|     | east-zone overflow of the global route*, section 4). The best, kept in  |
|     | the flow, leaves 16 gcell edges over the adjusted capacity after the    |
|     | repair of the final global route, all in the east zone, each by one     |
|     | track and all with free tracks, against 52 edges over the whole die in  |
|     | its first pass (run release-1.0). Detailed routing ends with no         |
|     | violation. The fix's 800 wires a cut do not hold for the synthesized    |
|     | interleave, whose gates each combine several lanes. The congestion      |
|     | picture of the placement is committed in doc/images.                    |
+-----+-------------------------------------------------------------------------+
| R11 | Insertion delay 231.2 ps (clk_dsp), 276.8 ps (clk_otn) and 226.0 ps     |
|     | (clk_cfg), skew at most 33.9 ps, with SLVT tree cells and no port       |
|     | buffer on the clock pins. Trunks run east-west on M6 with risers on M7, |
|     | and of the offsets only the -40 ps on the macro write clocks remains.   |
|     | Setup at SS +119.0 ps (run release-1.0).                                |
+-----+-------------------------------------------------------------------------+
| R12 | Static drop 1.40% on VDD and 1.34% on VSS at the Liberty's macro power, |
|     | an estimate on the typical-only macro views (run release-1.0).          |
+-----+-------------------------------------------------------------------------+
| R13 | The floorplan check reads a starting utilization of 52.01% on the       |
|     | placed design (run release-1.0), and fails on its bad case.             |
+-----+-------------------------------------------------------------------------+
| C1  | reset runs and the sync variant pass; the phase-3 pointer check         |
|     | survives as mutant 92, equivalent at the ports because the far side     |
|     | clears its pointers before it sends Seen (*RXDF verification*,          |
|     | section 2); mutant 11, the Stop check, is caught at the 16:1 ratio      |
+-----+-------------------------------------------------------------------------+
| C2  | reset_dsp passes with zero completion and FRAMES_ZEROED                 |
+-----+-------------------------------------------------------------------------+
| C3  | reset_otn passes with the flush at a frame boundary                     |
+-----+-------------------------------------------------------------------------+

4. Release 1.1 ECO
==================

The release 1.1 change (*RXDF release 1.1 ECO*) was reviewed before its patch
was written, by a reviewer who got only the requirements, the specification
change and the ECO plan, and who worked each reset alone in mid-traffic, a
CTRL write in the first cycle after each reset, a col_req in the cycle in
which col_avail falls, and the flush through them. The findings and their
fixes are listed below. Cover names the bench run, sign-off check or script
that shows the case, on the ECO layout. Every cover passed in run
release-1.1.

+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Cover                                     |
+=====+==========+===========================================+===========================================+===========================================+
| E1  | serious  | The plan proved only a fresh synthesis of | Sign-off's RTL check compares the ECO's   | signoff rtl, equiv and gatesim on the ECO |
|     |          | the patched RTL. A gate wired to the      | final netlist with the patched RTL, its   | configuration                             |
|     |          | wrong reset polarity would have passed    | equivalence check with the 1.0 netlist    |                                           |
|     |          | every planned check.                      | after the same change, and the patched    |                                           |
|     |          |                                           | bench runs on both netlists.              |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E2  | moderate | The added gate opened a shorter path from | The added gate is gone (E10). The four    | signoff slack at SS and FF on the ECO     |
|     |          | the reset to D, and rerouting the reset   | rerouted nets are timed by sign-off at    | layout                                    |
|     |          | net moved its other loads, with no repair | every corner.                             |                                           |
|     |          | step to mend a hold miss.                 |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E3  | moderate | A cfg or CTRL change that meets the end   | None needed: the otn side's toggle        | bench reset_otn: a CTRL write             |
|     |          | of an otn reset could leave a stale       | detector is not reset, so the transfer in | swept around the end of an otn reset      |
|     |          | enable if the toggle's edge were lost.    | flight is taken after the reset, and the  |                                           |
|     |          |                                           | reset's flush keeps any frame from being  |                                           |
|     |          |                                           | offered meanwhile. Stated in section 8.3  |                                           |
|     |          |                                           | of the interface.                         |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E4  | moderate | The planned tests read CTRL, not the otn  | Tests added: otn reset alone with the     | bench reset_otn (enable at 0), reset_cfg  |
|     |          | copy, tested no otn reset with the enable | enable at 0, several release orders, and  | (five release orders)                     |
|     |          | at 0 and no order of reset release.       | col_avail watched at the pin.             |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E5  | minor    | Section 6.2 required col_avail at 1 in    | Section 6.2 allows 0 in A + 1 when the    | bench, every run (A + 1 check);           |
|     |          | A + 1 even when the offer was withdrawn   | offer was withdrawn in A.                 | requests (last cycle as the enable falls) |
|     |          | in A.                                     |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E6  | minor    | A withdrawn frame was said to be offered  | Unless a flush discards it first.         | specification only; reset_dsp covers the  |
|     |          | again, even after a flush discarded it.   |                                           | flush's discard of held frames            |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E7  | minor    | The outcome of a col_req in the last      | Section 6.4: accepted, and delivered as   | bench reset_dsp (request swept across     |
|     |          | offered cycle before a dsp flush was not  | zero words.                               | the flush)                                |
|     |          | stated.                                   |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E8  | minor    | col_otucn was not given while a frame is  | Section 6.2: 0 at every other time.       | bench, every run (col_otucn check);       |
|     |          | held but not offered.                     |                                           | linerate, reset_otn                       |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E9  | minor    | The wait of a write after a cfg reset had | Section 8.1: within eight clk_cfg cycles. | bench, every run (write-wait check);      |
|     |          | no bound, so a bench could not tell it    |                                           | regs, reset_cfg                           |
|     |          | from a hang.                              |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E10 | minor    | The metal-only search missed storing the  | Adopted: the ECO is metal-only, with A2   | signoff frozen (base layers, no cell      |
|     |          | register inverted, which keeps the AO221  | on the inverted write data and the two    | added or moved)                           |
|     |          | and needs no new cell.                    | readers swapped.                          |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E11 | minor    | Filler removal broke the goals of no cell | No filler is touched (E10). An antenna    | signoff frozen and antenna; the ECO       |
|     |          | added or moved, and an antenna violation  | violation stops the ECO script.           | script's checks                           |
|     |          | had no action.                            |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| E12 | minor    | The 1.1 LEF and timing models were not    | make views builds them from the ECO       | make views check-views on the ECO layout  |
|     |          | planned.                                  | layout.                                   |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

5. Release 2.0 grade
====================

Section 13 of the plan, the 1.25 GHz grade, was reviewed after the grade's
first synthesis and placement and before the layout that was kept, by a
reviewer who got only the requirements, the plan and the change request. The
reviewer recomputed the budgets of sections 11 and 13 at 800 ps and 1600 ps,
and worked through the 1:2 paths and the crossing bound, the port budgets in
absolute time, the insertion, skew and offset rules, hold and the hold-fix
limit, the SLVT share, the outline and pins of the drop-in, power and IR drop
at the higher clock, the bench and sign-off at the new clocks, and the
clock-ratio range. The budget arithmetic of section 13, the 1:2 paths, the
hold-fix and SLVT figures and the ratio range of 0.6 to 16 held. The
findings, their fixes and covers are listed below. Cover names the run,
check or script that shows the case on the grade's layout.

+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Cover                                     |
+=====+==========+===========================================+===========================================+===========================================+
| G1  | moderate | Section 13 names no sign-off              | signoff/rxdf_1g25.toml includes the       | signoff run on signoff/rxdf_1g25.toml,    |
|     |          | configuration for release 2.0, so the     | grade's locked limits (clk_dsp 800 ps,    | whose timing reads 800 and 1600 ps; CI's  |
|     |          | grade would be signed off with            | clk_cfg 1600 ps) and the block's common   | lock, design and bench checks on it       |
|     |          | signoff/rxdf.toml, the locked limits of   | settings. Its design file runs every      |                                           |
|     |          | release 1.0 (clk_dsp 888.8 ps, clk_cfg    | bench run with +dsp_ns=0.8, the slow-otn  |                                           |
|     |          | 1777.6 ps) and a bench without            | ratio run with clk_otn at 1.3333 ns, and  |                                           |
|     |          | +dsp_ns=0.8. The fill map to tracker path | the workload that gives power at the      |                                           |
|     |          | then reads +119.0 ps instead of +30.2 ps  | grade's clocks.                           |                                           |
|     |          | and the worst stream input +288.3 ps      |                                           |                                           |
|     |          | instead of +199.5 ps, so a grade that     |                                           |                                           |
|     |          | misses 800 ps by up to 88.8 ps passes.    |                                           |                                           |
|     |          | The sustained workload, whose activity    |                                           |                                           |
|     |          | sets power and IR drop, would run at      |                                           |                                           |
|     |          | 1.125 GHz.                                |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| G2  | moderate | The grade shares constraints/rxdf.sdc and | The offset stays -40 ps in both grades,   | release 1.0 rebuilt after the change:     |
|     |          | constraints/offsets.sdc with releases 1.0 | so constraints/offsets.sdc is unchanged.  | final DEF and netlist identical to run    |
|     |          | and 1.1, and section 13.4 puts any useful | The grade takes its period from the speed | release-1.0's; make signoff holds 1.0 and |
|     |          | skew of the grade into offsets.sdc. An    | grade (RXDF_GRADE) in the same constraint | 1.1 to their recorded figures             |
|     |          | offset added there for 2.0 is built into  | files, which only the grade's build and   |                                           |
|     |          | the tree of release 1.0 by the clean      | sign-off set. An offset for the grade     |                                           |
|     |          | rebuild of make signoff, and the metal-   | alone would go in a branch on it (plan    |                                           |
|     |          | only 1.1 ECO then runs on that changed    | section 13.4).                            |                                           |
|     |          | database, so neither release is rebuilt   |                                           |                                           |
|     |          | as it was signed off. Nor does the plan   |                                           |                                           |
|     |          | say where the 800 ps period is set, which |                                           |                                           |
|     |          | rxdf.sdc also takes its crossing bound    |                                           |                                           |
|     |          | from.                                     |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| G3  | moderate | The useful-skew rule of section 13.4      | Section 13.4 adds the 350 ps insertion    | make check-clocks on the 1g25 layout      |
|     |          | allows an offset of up to 150 ps from the | limit to the rule: a late offset reaches  | (insertion at most 271.2 ps)              |
|     |          | tree latency but omits the 350 ps         | at most about 128 ps on clk_dsp and 86 ps |                                           |
|     |          | insertion limit, offsets included. A      | on clk_otn. The grade needed no useful    |                                           |
|     |          | clk_dsp capture register delayed by +130  | skew.                                     |                                           |
|     |          | ps arrives at 221.3 + 130 = 351.3 ps      |                                           |                                           |
|     |          | (mean latency of run release-1.0). On     |                                           |                                           |
|     |          | clk_otn (263.8 ps mean) every late offset |                                           |                                           |
|     |          | over 86.2 ps exceeds 350 ps.              |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| G4  | moderate | Section 13 gives no power or IR figure at | Power and IR drop are computed by sign-   | signoff power and ir on                   |
|     |          | 1.25 GHz. The integration notes leave the | off on the grade's layout from the        | signoff/rxdf_1g25.toml; *RXDF integration |
|     |          | top 0.60% (4.2 mV) at about 132 mA, from  | workload at the grade's clocks, and the   | notes*, section 6                         |
|     |          | 92.2 mW at 1.125 GHz, so the block and    | integration notes give the grade's power, |                                           |
|     |          | top drops fill 2% exactly. The clk_dsp    | drop and the share left for the top.      |                                           |
|     |          | and clk_cfg trees, about half of the 7.9  |                                           |                                           |
|     |          | mW clock network, rise by 11% with the    |                                           |                                           |
|     |          | clock, and with all clk_dsp power scaled  |                                           |                                           |
|     |          | the bound is 102.4 mW, a block drop of    |                                           |                                           |
|     |          | 1.56% and about 146 mA. A top built to    |                                           |                                           |
|     |          | release 1.0's share then drops up to 4.7  |                                           |                                           |
|     |          | mV where 3.1 mV is left, 2.2% in all.     |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| G5  | minor    | Section 13.2 takes 88.8 ps from every     | Section 13.2 gives the bound: every path  | signoff slack at SS in mode func on the   |
|     |          | path and calls +30.2 ps the least of any. | captured by clk_cfg kept +456.5 ps in     | 1g25 layout (clk_cfg's worst path +402.1  |
|     |          | Paths from clk_cfg to clk_cfg (AXI4-Lite  | release 1.0, so at least +278.9 ps at     | ps)                                       |
|     |          | decode, register file, read data, irq)    | 1600 ps.                                  |                                           |
|     |          | lose 177.6 ps (1777.6 to 1600 ps), as the |                                           |                                           |
|     |          | AXI4-Lite ports do in section 13.1. The   |                                           |                                           |
|     |          | only bound that the plan gives them is    |                                           |                                           |
|     |          | release 1.0's worst path less 177.6 ps,   |                                           |                                           |
|     |          | which is -58.6 ps, and none is listed.    |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| G6  | minor    | The hand-off views and integration        | make views VARIANT=1g25 writes the        | make views check-views check-views-bad    |
|     |          | figures of 2.0 are not planned. make      | grade's views, and make check-lef         | check-lef check-lef-bad cfg-window        |
|     |          | views writes views/base (1.0) and         | compares its LEF with release 1.0's. The  | VARIANT=1g25                              |
|     |          | views/eco (1.1) only. The top balances    | integration notes give the grade's mean   |                                           |
|     |          | clk_dsp with the all-register mean of     | arrivals and its clk_cfg window.          |                                           |
|     |          | 202.8 ps at SS and 131.1 ps at FF and     |                                           |                                           |
|     |          | keeps clk_cfg within 16 ps early to 38 ps |                                           |                                           |
|     |          | late of clk_dsp, all measured on trees    |                                           |                                           |
|     |          | that the 1g25 flow rebuilds, so a top     |                                           |                                           |
|     |          | that reuses them carries the difference   |                                           |                                           |
|     |          | into the stream budget and the 1:2 hold.  |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

6. Release 2.1 power recovery
=============================

Section 14 of the plan, the power recovery of the grade, and the clock
gating patch were reviewed by a reviewer who got the requirements, the plan
and the change request. The review ran while the first two layouts of
release 2.1 were built (runs power-a and power-b), so it did not come
before all flow work. Its serious finding, P1, had shown in run power-a,
and its fix was in run power-b, which the reviewer read. The reviewer
recomputed the savings from release 2.0's instance report and activity
(28.25 mW in the register files, about 2.1 mW in the clock trees and 0.6 mW
in the tracker), estimated the setup of every new gate enable at 800 ps and
1000 ps (at least +110 ps), and worked through the one-cycle read decision,
the write offset through the new gates, scan shift and capture, hold at FF
and the function of each gated group. The read gates take registered
enables, the decision still takes one cycle, every gated group is exactly
equivalent, and shift mode clocks the register files as release 2.0 did.
The findings are listed below.

+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Cover                                     |
+=====+==========+===========================================+===========================================+===========================================+
| P1  | serious  | The RTL's ICGx1 gate takes 147.5 ps at SS | The layout sizes the 20 register file     | run power-a shows the case (gates         |
|     |          | to drive the register file's 25 fF clock  | gates to ICGx5 before the clock tree is   | 145.8 ps ahead of their pins, clk_dsp     |
|     |          | pin, with a 302 ps slew against the       | built (53 ps, 67 ps slew), and section    | registers at 387 ps); make check-clocks   |
|     |          | macro's 227 ps limit. Holding the -40 ps  | 14.3 gives the gate's real delay. The     | on run power-b and the kept layout        |
|     |          | write offset would then need clk_dsp      | gate's clock pin lands about 95 ps early. | (insertion, offsets); sign-off slew at    |
|     |          | registers at about 331 to 346 ps, and     |                                           | SS; sign-off equivalence and gate         |
|     |          | insertion of 360 to 390 ps.               |                                           | simulation on the final netlist           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| P2  | minor    | The workload's start and drain leave the  | Section 14.2 and the integration notes    | power census of the kept layout (enable   |
|     |          | banks idle for 2,871 of 7,173 clk_dsp     | give the enable duties and the saving at  | duties)                                   |
|     |          | cycles, so the enables are high 60% and   | the line rate beside the figure.          |                                           |
|     |          | 75% against about 66% and 82% at the      |                                           |                                           |
|     |          | OTUC4 line rate. About 3.1 mW of the      |                                           |                                           |
|     |          | 28.3 mW saving comes from those idle      |                                           |                                           |
|     |          | stretches.                                |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| P3  | minor    | The register files still qualify every    | The power census checks each gated clock  | make power-census on the kept layout;     |
|     |          | access with their own enables, so a gate  | pin's toggle rate against its enable's    | make power-census-bad (a gate stuck open) |
|     |          | stuck open behaves as release 2.0 did.    | duty, within 2%.                          |                                           |
|     |          | No bench run, gate simulation or mutant   |                                           |                                           |
|     |          | sees it, and it costs 1.3 to 3.4 mW.      |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| P4  | minor    | Section 14.1 gave TT by group only, and   | Section 14.1 gives the census by class,   | make power-census on run release-2.0      |
|     |          | 14.2 named frame_load as the start of     | by VT, at SS and FF and the leakage at    |                                           |
|     |          | release 2.0's worst path, which is the    | 100 C; 14.2 takes the descriptor gate's   |                                           |
|     |          | length_q adder loop (+58.0 ps).           | enable (+157.9 ps) as the basis.          |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

7. Release 3.0 narrow die
=========================

Section 15 of the plan, the narrow-slice derivative, was reviewed before any
layout of it was built, by a reviewer who got the requirements, the plan and
the change request and had no part in the section. The reviewer recomputed
the outline, the macro row, the pin pitches, the channel rows, the spare
clusters and the hold-fix and IR budgets from release 2.1's final layout,
route guides, census and sign-off report, and tried OpenSTA's check on a
flop with a tied clock. The outline, row length (152.66 um from
x = 92.5 um), pin pitches, channel exits, hold-fix (3.70%) and IR budget
(at most about 1.2%) were found sound. The findings are listed below.

+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID  | Severity | Failing case                              | Fix                                       | Cover                                     |
+=====+==========+===========================================+===========================================+===========================================+
| S1  | serious  | A spare flop with its clock pin tied low  | Spare flops are SDFHx1 with D, SI and SE  | sign-off timing (constrained) and         |
|     |          | is an unclocked register. STA lists it,   | tied low, and the clock step puts each    | structure, equivalence and rtl on the     |
|     |          | so sign-off's constrained check (timing   | clock pin on the net of the nearest       | layouts of release 3.0; make              |
|     |          | group) would fail 112 pins in each mode,  | register that no gate drives, before the  | check-floorplan (spare ties); the spare   |
|     |          | and a trial of the logic and layout       | tree. The trial adds the timing group.    | gates and ties carry dont_touch           |
|     |          | groups alone would not show it.           |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S2  | serious  | Over the macros M6 is the only horizontal | M6 reaches no cell pin, so the global     | make congestion-edges and                 |
|     |          | layer. Its 525 tracks in the row less 14  | route takes it at an adjustment of 0.10   | scripts/row_crossings.py on the first     |
|     |          | straps and the 0.25 adjustment leave 330, | instead of 0.25 (about 397 of 441 tracks  | global route and the final layout of      |
|     |          | against 396 nets at the bank 0 and 1      | over the row). The straps stay (run       | release 3.0; the pending row while the    |
|     |          | channel in release 2.1 (120%). The plan   | grade-m6). The count is made again on the | east zone overflows                       |
|     |          | took that demand as given.                | first global route.                       |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S3  | moderate | The band above the row is 5,146 um2 and   | Section 15.2 gives the band's demand per  | global route of the first placement of    |
|     |          | would hold about 3,914 um2, 73 to 76%,    | layer (about 75% on M4, 73% on M6). No    | release 3.0, congestion picture           |
|     |          | not 70%. The merge, the most wired unit   | unit is fenced, as in every release, and  |                                           |
|     |          | (25 um of guide per um2), raises its M4   | the placer's routability target decides   |                                           |
|     |          | and M6 demand to about 75% and 73%.       | what crosses into the band.               |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S4  | moderate | The die is 3.40:1 and starts at 62.1%,    | Section 15.1 states release 3.0's own     | make check-floorplan VARIANT=1g25n (in    |
|     |          | against the requirements' 4:1 and 52%,    | outline and utilization targets with      | CI); make check-floorplan-bad             |
|     |          | and the floorplan check would fail or be  | their reason, and the check holds them.   |                                           |
|     |          | loosened silently.                        |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S5  | moderate | A spare DFFHQNx1 used by a change is a    | Spare flops are SDFHx1, outside the       | make check-floorplan (scan coverage       |
|     |          | register that no chain can reach.         | chains, so that a change can link them.   | excludes spares), make check-scan         |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S6  | minor    | Insertion was expected to fall with the   | Section 15.5 plans on release 2.1's       | make check-clocks VARIANT=1g25n           |
|     |          | shorter die, but 2.1's latest sinks are   | figures and notes that the clock step     |                                           |
|     |          | not its farthest (clk_dsp at x = 48.7 um  | balances the clk_cfg chain to the         |                                           |
|     |          | behind a gate), so about 296 to 311 ps    | measured clk_dsp latency.                 |                                           |
|     |          | stays, 39 ps inside the limit.            |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| S7  | minor    | Figures: starting utilization 62.1%, a    | Corrected in section 15; the grid is      | make check-floorplan (spare reach and     |
|     |          | cluster 3.35 um2, band tracks 2,102, 107  | centred on the core.                      | area)                                     |
|     |          | register port pins, channel rows 270 um2, |                                           |                                           |
|     |          | top margin 2.295 um; a grid started at    |                                           |                                           |
|     |          | the south-west corner leaves the          |                                           |                                           |
|     |          | north-east corner 25.8 um from a cluster. |                                           |                                           |
+-----+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

The state of each cover on release 3.0's final layout (run narrow-f, built
again by run release-3.0) is given below.

+-----+-------------------------------------------------------------------------+
| ID  | Result                                                                  |
+=====+=========================================================================+
| S1  | The 116 spare flops are clocked and sign-off's timing, structure,       |
|     | equivalence and rtl checks passed with them (run release-3.0), with no  |
|     | entry for the spares. The trial of narrow-d found a fault of the        |
|     | project's own instead: tie nets named like their tie cells, which the   |
|     | netlist reader refused (*Run record: release 3.0, the narrow die*,      |
|     | section 4).                                                             |
+-----+-------------------------------------------------------------------------+
| S2  | With M6 at an adjustment of 0.10 the global route of the placement and  |
|     | the final one overflow no edge (runs narrow-c to narrow-f), and         |
|     | detailed routing ends with no violation. Full capacity over the macros  |
|     | alone could not be set, since the router's region adjustment only cuts  |
|     | capacity (run narrow-b). R10 is met on release 3.0.                     |
+-----+-------------------------------------------------------------------------+
| S3  | The final layout fills 66.8% of the core, and no edge of the band       |
|     | overflowed. On the final route guides (scripts/row_crossings.py) a cut  |
|     | through the band carries at most 991 nets (release 2.1: 966) and M6     |
|     | over the row at most 428 (396), at the channel of banks 2 and 3. The    |
|     | band's demand per layer was not measured separately.                    |
+-----+-------------------------------------------------------------------------+
| S4  | The floorplan check passes 62.17% against 62.1% and the outline of      |
|     | 247.32 by 72.765 um, and fails the bad case on both.                    |
+-----+-------------------------------------------------------------------------+
| S5  | The spare flops are SDFHx1 off the chains; the 16 chains shift as sent  |
|     | and hold 10,807 flops, as in release 2.1.                               |
+-----+-------------------------------------------------------------------------+
| S6  | Insertion 248.5, 285.8 and 242.5 ps, below release 2.1's; clk_cfg was   |
|     | balanced with 7 delay buffers.                                          |
+-----+-------------------------------------------------------------------------+
| S7  | 29 clusters, 105.7 um2, 1.27% of the final standard-cell area, the      |
|     | farthest row point 25.0 um from a cluster.                              |
+-----+-------------------------------------------------------------------------+

8. Release 3.1 ECO
==================

The plan of release 3.1's ECO (*RXDF release 3.1 ECO*) was reviewed by a
reviewer who got the requirements, the specification change and the plan,
and had no part in them. The review ran while the stage's first version was
written and run, not wholly before it, so the reviewer also timed the
touched paths on that first ECO layout at FF and SS in both modes, traced
every net of the plan in release 3.0's netlist and compared the two DEFs.
The cases below were worked through and passed.

- Each reset alone: a cfg reset sets the register through the NAND2 and
  clears irq through the NOR2 and the OA21 at release 3.0's edge; a dsp or
  otn reset alone does not reach it, and the order of release is free.
- A cfg reset with irq high: irq falls at release 3.0's edge and stays low.
- A CTRL write in the cycle in which a sticky bit is set: the bit stays set,
  and irq follows both changes one edge later.
- A write whose strobes leave byte 0 out: the write strobe holds byte 0's
  strobe, so nothing changes.
- Scan shift at 100 MHz: chain order, polarity and scan enable are right,
  and test mode holds the reset released as for every register.
- The shortest new path at FF meets hold (least +15.8 ps).
- Sign-off's equivalence and rtl checks: the layout's spare_c19_flop0 is
  matched to ctrl_q[2] of the fresh synthesis and of the RTL, and every
  register's next state is proved.

The findings are listed below.

+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| ID    | Severity | Failing case                              | Fix                                       | Cover                                     |
+=======+==========+===========================================+===========================================+===========================================+
| R31-1 | serious  | The first patch changed only the RTL. On  | The patch carries the model and bench     | sign-off's design, bench, gatesim and     |
|       |          | it the bench fails: CTRL reads 0x5        | change: CTRL_RESET 0x5, a three-bit CTRL  | mutants on release 3.1                    |
|       |          | against 0x1, and the bench's own writes   | model, irq_level(), writes of 0x5 and     |                                           |
|       |          | of 0x1 and 0x3 silence irq.               | 0x7, and the new checks.                  |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-2 | minor    | The irq cycle was not stated. Section 3.3 | The interface document gives the H+1 rule | the bench's exact-edge check of irq       |
|       |          | of the interface document gave CTRL as 1  | (section 8.4), CTRL 0x5 after a cfg reset |                                           |
|       |          | after a cfg reset, and a write of bit 2   | (3.3) and the otn transfer of every CTRL  |                                           |
|       |          | alone still sends CTRL to the otn side.   | write (8.4).                              |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-3 | minor    | The shortest hold paths are the two scan  | The plan gives the measured slacks, and   | sign-off slack (hold, shift and func at   |
|       |          | links (+15.8 and +21.3 ps at FF), not the | mends a miss on the failing branch with   | FF); make VARIANT=1g25n eco-timing        |
|       |          | register's loop, and a buffer at D would  | spare buffers.                            |                                           |
|       |          | not mend them.                            |                                           |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-4 | minor    | The ECO reroutes exactly the goal's 17    | The plan takes buf0 and buf2 first and    | sign-off goals: cells added, removed,     |
|       |          | nets, so a hold fix would fail the goal.  | raises the goal by one net a buffer, with | moved and resized 0, nets rerouted 17     |
|       |          | No goal bounded removed or resized cells. | its reason. Goals for removed and resized |                                           |
|       |          |                                           | cells are added.                          |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-5 | minor    | The worst setup path through the change   | Corrected in the plan: a clk_dsp counter  | sign-off slack (setup, func at SS)        |
|       |          | was named wrongly.                        | read into rdata_q[2], +387 ps at SS.      |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-6 | minor    | Applied twice, the change stops at the    | The plan gives the right reason, and the  | make VARIANT=1g25n eco-netlist-bad        |
|       |          | read value check, not at the OA21 as the  | bad case looks for that message.          |                                           |
|       |          | plan said, and the bad case looked only   |                                           |                                           |
|       |          | at the exit status.                       |                                           |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+
| R31-7 | minor    | Chain 0 grows to 199 flops and now        | The integration notes give release 3.1's  | make check-scan LAYOUT=1g25n_eco; the     |
|       |          | inverts. The integration notes give 198   | chain 0 (section 9), and the views carry  | views' chain map                          |
|       |          | and no inversion.                         | the ECO's chain map.                      |                                           |
+-------+----------+-------------------------------------------+-------------------------------------------+-------------------------------------------+

The bench has no check of its own that col_avail holds while bit 2 alone is
written (R31-2); the otn transfer is the one of every CTRL write, which the
release 1.1 checks cover.
