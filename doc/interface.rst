.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour seen at the boundary
.. ----------------------------------------------------------------------------

============================
RXDF interface and behaviour
============================

1. Overview
===========

RXDF receives decoded frames from the soft-decision FEC decoder on a 512-bit
AXI4-Stream in clk_dsp, removes the shortened and pad positions of each frame,
buffers the information bits across to clk_otn, and delivers each OTUCn frame
byte-interleaved on a 512-bit column port that the OTN framer pulls with a
request. Registers are on a 32-bit AXI4-Lite slave in clk_cfg. This document
states what is seen at the ports and registers, fully enough to verify the
block from. Sizes are given for the default NUM_REMOVAL_STAGES = 2, written K.

2. Ports
========

The block has the ports below. Every input of the decoder stream, the column
port and AXI4-Lite is sampled by a register next to its pin, and every output
of these interfaces comes straight from a register.

+--------------------+-----+-------+---------+--------------------------------------------+
| Port               | Dir | Width | Clock   | Function                                   |
+====================+=====+=======+=========+============================================+
| clk_dsp            | in  | 1     |         | 1.125 GHz, decoder side                    |
+--------------------+-----+-------+---------+--------------------------------------------+
| clk_otn            | in  | 1     |         | 1.0 GHz, framer side, asynchronous         |
+--------------------+-----+-------+---------+--------------------------------------------+
| clk_cfg            | in  | 1     |         | 562.5 MHz, 1:2 and edge-aligned to clk_dsp |
+--------------------+-----+-------+---------+--------------------------------------------+
| rst_dsp_n          | in  | 1     | async   | reset of the clk_dsp domain, active low    |
+--------------------+-----+-------+---------+--------------------------------------------+
| rst_otn_n          | in  | 1     | async   | reset of the clk_otn domain, active low    |
+--------------------+-----+-------+---------+--------------------------------------------+
| rst_cfg_n          | in  | 1     | async   | reset of the clk_cfg domain, active low    |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axis_tdata       | in  | 512   | clk_dsp | stream data                                |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axis_tvalid      | in  | 1     | clk_dsp | stream valid                               |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axis_tready      | out | 1     | clk_dsp | stream ready                               |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axis_tlast       | in  | 1     | clk_dsp | last word of a frame                       |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axis_tuser       | in  | 1     | clk_dsp | descriptor beat                            |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_data           | out | 512   | clk_otn | column word                                |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_valid          | out | 1     | clk_otn | col_data holds a column word               |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_sof            | out | 1     | clk_otn | first column word of a frame               |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_eof            | out | 1     | clk_otn | last column word of a frame                |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_otucn          | out | 3     | clk_otn | n of the frame being delivered or offered  |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_avail          | out | 1     | clk_otn | a frame is ready to start                  |
+--------------------+-----+-------+---------+--------------------------------------------+
| col_req            | in  | 1     | clk_otn | frame-start request                        |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axil_aw*, w*, b* |     |       | clk_cfg | AXI4-Lite write channels, 12-bit address   |
+--------------------+-----+-------+---------+--------------------------------------------+
| s_axil_ar*, r*     |     |       | clk_cfg | AXI4-Lite read channels                    |
+--------------------+-----+-------+---------+--------------------------------------------+
| irq                | out | 1     | clk_cfg | interrupt, active high level               |
+--------------------+-----+-------+---------+--------------------------------------------+
| scan_en            | in  | 1     | all     | scan shift enable                          |
+--------------------+-----+-------+---------+--------------------------------------------+
| test_mode          | in  | 1     | all     | holds internal resets released             |
+--------------------+-----+-------+---------+--------------------------------------------+
| scan_in, scan_out  | i/o | 16    | all     | scan chains                                |
+--------------------+-----+-------+---------+--------------------------------------------+

AXI4-Lite uses awaddr[11:0], awvalid, awready, wdata[31:0], wstrb[3:0],
wvalid, wready, bresp[1:0], bvalid, bready, araddr[11:0], arvalid, arready,
rdata[31:0], rresp[1:0], rvalid and rready, all with the s_axil\_ prefix. There
are no protection signals.

3. Clocks and resets
====================

3.1 Clocks
----------

clk_dsp and clk_cfg come from one PLL, and every rising edge of clk_cfg
coincides with a rising edge of clk_dsp. clk_otn is unrelated to both. The
clocks must run while their reset is asserted.

Either clock may run below its target frequency, provided that the frequency
of clk_otn stays between 0.6 and 16 times that of clk_dsp. The lower limit
comes from the CTRL word (section 8.3). The cfg side holds it for five clk_cfg
cycles after each change, and the otn side needs up to five clk_otn cycles to
capture it, plus up to one clk_dsp period of skew on the crossing. Nothing in
the block limits the ratio in the other direction, and 16 is the widest ratio
that the testbench covers.

3.2 Resets
----------

Each reset pin is sampled by a three-stage synchronizer in its own domain. The
handshake registers of the domain's ports (s_axis_tready, s_axil_awready,
s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, col_valid,
col_avail, col_sof, col_eof) are 0 from the third rising edge after the pin
falls, and the domain's other registers take their reset values at the fourth.
After the pin rises, inputs sampled from the third rising edge on are acted on
(a col_req sampled then is counted), and the handshake outputs can be 1 from
the fourth. No port accepts or delivers a transfer while the logic behind it
is in reset. A reset must be held low for at least four cycles of its clock.
In test mode (test_mode = 1) the internal resets are held released.

At power-up all three pins must in addition be low together for at least six
clk_cfg cycles, which at the clock ratios of section 3.1 is also four cycles
of each clock. From release 3.2 on, the status transfer from clk_otn to
clk_cfg (section 8.4) gets its first state only while the otn side sees its
own reset and the cfg side's at the same time, and a reset of one domain
alone leaves the transfer as it stands. After a shorter overlap the transfer
starts from the power-up values of its registers, which a four-state
simulation shows as unknown IRQ_STATUS bits 5 and 6 and an unknown irq.
Release 3.1 and earlier clear the transfer with the otn reset alone.

The table below gives what a reset of one domain alone does.

+-----------+----------------------------------------------------------------------+
| Reset     | Effect                                                               |
+===========+======================================================================+
| rst_dsp_n | s_axis_tready is 0 during reset. The dsp side's counters, sticky     |
|           | interrupt bits and pipeline are cleared. The elastic buffer and the  |
|           | descriptor queue are flushed (section 7). After the reset the input  |
|           | discards body words until the next descriptor beat. The column side  |
|           | completes a frame that it has started with zero words (section 6.4). |
+-----------+----------------------------------------------------------------------+
| rst_otn_n | col_valid, col_sof, col_eof, col_avail and col_otucn are 0 during    |
|           | reset. A column frame in progress ends without col_eof: the framer   |
|           | shares this reset and discards its partial frame. The buffer and     |
|           | queue are flushed (section 7). The dsp side discards the frames that |
|           | it started before it saw the flush begin. A descriptor beat waiting  |
|           | in the input slice then, or arriving during the flush, is held and   |
|           | starts its frame after the flush.                                    |
+-----------+----------------------------------------------------------------------+
| rst_cfg_n | AXI4-Lite accepts nothing during reset. CTRL and IRQ_ENABLE return   |
|           | to their reset values, which take effect on the dsp side at once and |
|           | on the otn side within 40 clk_cfg cycles. CTRL.COL_ENABLE therefore  |
|           | falls to 0 on the otn side (section 3.3). The otn sticky bits, held  |
|           | in clk_cfg, are cleared. Counters and the dsp sticky bits belong to  |
|           | their own domains and keep their values. irq is 0 during reset. From |
|           | release 3.1 on, CTRL.IRQ_OUT_ENABLE returns to 1 (section 8.4).      |
+-----------+----------------------------------------------------------------------+

A dsp or otn reset alone leaves CTRL as written, IRQ_OUT_ENABLE included.

3.3 Column enable across resets
-------------------------------

CTRL.COL_ENABLE resets to 0 from release 1.1 on, so that no frame is offered
to the framer until software has written CTRL.COL_ENABLE = 1 after the slice
is configured. Release 1.0 reset it to 1. RX_ENABLE resets to 1 in both
releases. The otn side acts on a held copy of COL_ENABLE, which it loads on
each transfer from the cfg side (section 8.3) and when its own reset ends.
While COL_ENABLE is 0 on the otn side, col_avail stays 0, frames keep arriving
and are held in the buffer, and the input stalls only when the buffer is
full, as it does when the framer stops requesting (section 4.2). The column
side still takes the first two groups of the oldest frame out of the buffer,
so those words count as read in the headroom rule of section 4.2. Once
COL_ENABLE is 1 on the otn side, the oldest held frame is offered.

The table below gives the effect of each reset on COL_ENABLE.

+------------------+------------------------------------------+------------------------------------------+
| Reset            | Release 1.1                              | Release 1.0                              |
+==================+==========================================+==========================================+
| rst_cfg_n alone  | CTRL reads 1 (COL_ENABLE 0) after the    | CTRL reads 3 after the reset. The otn    |
|                  | reset. The cfg side sends its reset      | side takes COL_ENABLE = 1, so a frame    |
|                  | values once, and the otn side takes      | held while software had COL_ENABLE at 0  |
|                  | COL_ENABLE = 0 within 40 clk_cfg cycles  | is offered without a write.              |
|                  | of the reset's end. col_avail falls      |                                          |
|                  | one clk_otn cycle later.                 |                                          |
+------------------+------------------------------------------+------------------------------------------+
| rst_otn_n alone  | The otn side reloads the held word when  | The same.                                |
|                  | its reset ends, so COL_ENABLE keeps the  |                                          |
|                  | value last written (1 stays 1, 0 stays   |                                          |
|                  | 0). A write during the otn reset takes   |                                          |
|                  | effect when the reset ends.              |                                          |
+------------------+------------------------------------------+------------------------------------------+
| rst_dsp_n alone  | No effect on COL_ENABLE. The buffer is   | The same.                                |
|                  | flushed (section 7) and col_avail falls  |                                          |
|                  | with it.                                 |                                          |
+------------------+------------------------------------------+------------------------------------------+
| All three        | COL_ENABLE is 0 and col_avail stays 0    | COL_ENABLE is 1, and the first frame is  |
|                  | until software writes COL_ENABLE = 1,    | offered as soon as two groups of it are  |
|                  | whatever the order in which the resets   | held.                                    |
|                  | end.                                     |                                          |
+------------------+------------------------------------------+------------------------------------------+

When COL_ENABLE falls on the otn side, by a write of 0 or by a cfg reset
alone, only the offer is withdrawn. A frame that is offered and not yet
requested stays in the buffer and is offered again when COL_ENABLE returns
to 1, unless a flush (section 7) discards it first. A col_req in a cycle in which col_avail is still 1 on the pin is
accepted, and that frame is delivered in full. A col_req in the first cycle
with col_avail at 0 is ignored and counted in REQ_IGNORED. A frame in
delivery is completed. A write of CTRL in the first clk_cfg cycle after a
cfg reset ends is accepted after the wait of section 8.1, and the value
written reaches the otn side after the reset values, so the last value
written is the one that holds.

Release 3.1 adds CTRL.IRQ_OUT_ENABLE in bit 2, which resets to 1, so from
release 3.1 on CTRL reads 0x5 after a cfg reset where the table gives 1
(section 8.4). COL_ENABLE behaves as the table gives for release 1.1.

4. Decoder stream
=================

4.1 Frame format
----------------

Each frame starts with one descriptor beat (s_axis_tuser = 1) and continues
with body words (s_axis_tuser = 0). s_axis_tlast marks the last body word. The
descriptor beat carries the fields below; the other bits are ignored.

+-------+-------+-----------------------------+--------------+
| Field | Bits  | Meaning                     | Valid range  |
+=======+=======+=============================+==============+
| I     | 15:0  | information bits per block  | 32 to 65,535 |
+-------+-------+-----------------------------+--------------+
| S     | 31:16 | shortened positions a block | 0 to 65,535  |
+-------+-------+-----------------------------+--------------+
| P     | 47:32 | pad positions a block       | 0 to 65,535  |
+-------+-------+-----------------------------+--------------+
| n     | 50:48 | OTUCn size                  | 2, 3 or 4    |
+-------+-------+-----------------------------+--------------+

The body is a sequence of positions numbered from 0. Position p is bit
(p mod 512) of body word floor(p / 512), so bit 0 comes first. The positions
form blocks of B = S + I + P positions: in each block the first S positions
are shortened, the next I carry information and the last P are pad. The frame
carries exactly n x 122,368 information bits (239n words of 512 bits). The
last block is cut after its last information bit, and the positions of the
last body word beyond that bit are ignored. A well-formed frame therefore has
ceil(L / 512) body words, where L is the position of its last information bit
plus one, and s_axis_tlast on the last of them.

The information bits are packed in order: information bit q of the frame is
bit (q mod 512) of buffered word floor(q / 512). Word w of the frame belongs
to OTUC instance w mod n.

4.2 Throughput and the pass rule
--------------------------------

A fill run of a body word is a maximal group of consecutive shortened or pad
positions in that word that has at least one information position of the same
word above it. Fill positions at the top of a word, and the positions after
the frame's last information bit, form no run. A body word with r runs stays
in the input slice for max(1, ceil(r / K)) cycles, one pass for each K runs.
The descriptor beat takes one cycle. Frames follow each other with no idle
cycle.

The input accepts one word in every cycle in which s_axis_tvalid is high,
except while:

- the word before it needs more than one pass,
- the write side's free count is at or below the headroom H = K + 8 words
  (10 at K = 2), where the free count is 128 less the words written and not
  yet known to be read,
- a frame is padded (section 4.3),
- a descriptor beat waits in the input slice for a flush to end or for a
  free queue entry,
- CTRL.RX_ENABLE is 0 and no frame is open,
- the dsp domain is in reset.

A beat that has to wait has completed its handshake and is held in the input
slice, with s_axis_tready at 0, until it can be taken up.

With RX_ENABLE at 0 the input stops at the next frame boundary. Up to two
beats after the boundary are still taken: a descriptor beat is held, body
words before it are discarded, and a beat after it waits in the input slice.
RX_ENABLE is sampled when a descriptor beat is taken up, at the earliest one
cycle after its handshake. The boundary is the end of the word that holds the
frame's last information bit (the extra words of a late tlast wait), or,
while the words after an out-of-range descriptor or of a dropped frame are
discarded, the next descriptor beat.

No word is lost or repeated at a rate change. A rate change takes effect with
the descriptor beat of the next frame.

4.3 Errors
----------

The table below gives the outcome of each malformed input. Every case is
counted (section 8.3) and sets its interrupt bit.

+-----------------------------+-----------------------------------------------------------+
| Case                        | Outcome                                                   |
+=============================+===========================================================+
| Descriptor out of range     | The frame is discarded: the beat and every body word up   |
| (I < 32, or n not 2, 3, 4)  | to the next descriptor beat. No queue entry is made.      |
|                             | DESC_ERRORS counts it.                                    |
+-----------------------------+-----------------------------------------------------------+
| Early tlast (tlast before   | The frame is completed with zero information bits to its  |
| the frame's last            | 239n words. The pad words are made one per cycle from the |
| information bit, also on    | (K + 4)th cycle after the cycle in which the frame is     |
| the descriptor beat)        | cut, while the headroom rule of section 4.2 allows.       |
|                             | Meanwhile the input takes at most one beat, which waits   |
|                             | in the input slice. FRAMES_PADDED counts the frame.       |
+-----------------------------+-----------------------------------------------------------+
| Late tlast (no tlast on the | The rest of that word and the body words after it, up to  |
| word holding the last       | and including tlast, are discarded. A descriptor beat     |
| information bit)            | among them starts the next frame. FRAMES_TRUNCATED counts |
|                             | the frame, WORDS_DISCARDED the extra words.               |
+-----------------------------+-----------------------------------------------------------+
| Missing descriptor (body    | The body words are discarded up to the next descriptor    |
| word where a descriptor     | beat. WORDS_DISCARDED counts them.                        |
| beat is expected)           |                                                           |
+-----------------------------+-----------------------------------------------------------+
| Repeated descriptor (beat   | The current frame ends as after an early tlast on the     |
| with tuser = 1 before the   | previous word, and is padded and counted so. The beat is  |
| frame's last information    | then taken as the next frame's descriptor.                |
| bit)                        |                                                           |
+-----------------------------+-----------------------------------------------------------+
| Buffer full                 | s_axis_tready falls (section 4.2). Nothing is lost.       |
+-----------------------------+-----------------------------------------------------------+
| Buffer empty                | col_valid falls within the frame (section 6.3).           |
+-----------------------------+-----------------------------------------------------------+

A descriptor beat is expected after reset, after a flush, and after the word
that completes a frame (with or without tlast). tlast on a word that is
discarded has no further effect. A frame is cut in the last pass of the word
with tlast, or in the cycle in which the descriptor with tlast, or the
repeated descriptor, is taken up.

5. Elastic buffer and queue
===========================

The buffer holds 128 words of 512 bits. A frame's queue entry (its
descriptor, start address, expected length 239n and an 8-bit sequence number)
is written when its descriptor beat is accepted, because every frame is longer
than the buffer and reading must start before the frame ends. The queue holds
64 entries. Every accepted frame writes exactly 239n words, padded or
truncated as section 4.3 says, so frames follow each other in the buffer with
no gap. The first frame after reset or a flush starts at address 0.

6. Column port
==============

6.1 Column words
----------------

The rebuilder takes each group of n consecutive buffered words of a frame
(words kn to kn + n - 1, k = 0 to 238) and emits n column words. Byte b of a
word is bits 8b + 7 to 8b. Byte j of column word m (m = 0 to n - 1) of a group
is byte floor((64m + j) / n) of the group's word (64m + j) mod n. col_data is
0 while col_valid is 0.

6.2 Request and availability
----------------------------

col_avail is 1 while the first two groups of the next frame are held,
CTRL.COL_ENABLE is 1 on the otn side, and no frame is being delivered or
waiting to start. COL_ENABLE is 0 after reset (section 3.3), so the framer
is offered no frame until software has enabled the column port.

col_req is a request for one frame. It is accepted in a cycle A in which
col_req and col_avail are both 1. Because both pass through port registers,
col_avail is 0 from cycle A + 2 until that frame has ended. It is still 1 in
cycle A + 1, unless the offer was withdrawn in cycle A by COL_ENABLE or a
flush, in which case it is already 0. A col_req in cycle A + 1 is ignored. The first column word, with
col_sof, appears within 7 clk_otn cycles of cycle A (the design gives it in
cycle A + 3). Any col_req in a cycle with col_avail at 0 (too early, or
repeated within a frame), and one in cycle A + 1, is ignored and counted in
REQ_IGNORED. Requests while the otn domain is in reset are not counted. A late
request is served when it comes: the frame waits with col_avail at 1.

col_otucn shows n of the offered frame while col_avail is 1, cycle A + 1
included, is 0 from cycle A + 2 to the first column word, and shows n of the
frame being delivered from its first column word to its last. At every other
time, a frame held but not offered included, it is 0.

6.3 Delivery
------------

A frame is 239n column words. col_sof is 1 with the first and col_eof with the
last. col_valid falls within a frame only between groups: the n column words
of a group are given in consecutive cycles. It falls there only while the
buffer holds less than the next group of the frame (n words), allowing about
six cycles for the write pointer to cross and the words to be read. The
frame's words are delivered one per cycle whenever the decoder supplies at
least 512 Gb/s of information, so an OTUC4 frame takes 956 cycles from its
first to its last column word. Between frames col_valid is 0.

6.4 Frames cut by a dsp reset
-----------------------------

When a flush caused by a dsp reset (section 7) reaches the otn side, a column
frame that has been accepted is completed. From the cycle in which the otn
side stops (phase 1 of section 7) its remaining column words are 0, one per
cycle, and the last carries col_eof. Words delivered before that are the
frame's own. If no word was delivered yet, the first zero word carries
col_sof. FRAMES_ZEROED counts the frame when the zero words start, and
FRAMES_OUT counts every col_eof, zeroed frames included. The frame is counted in
FRAMES_ZEROED. Frames that are held but not requested are discarded, and
col_avail falls. A col_req in the last cycle with col_avail at 1, which the
otn side sees after it has stopped, is still accepted, and its frame of the n
that col_otucn showed is delivered as zero words in the same way.

7. Flush
========

A reset of the dsp or the otn domain alone flushes the buffer and the queue in
a fixed order, so that neither side acts on the other's pointers while they
change. The two sides step together through four phases, each exchanged
through synchronizers as a two-bit Gray code:

1. Stop. The side whose reset ends, or that sees the other side stop, stops
   writing or reading and drops its frame in flight. Pointers keep their
   values.
2. Clear. Once both sides have stopped, each clears its pointers to 0.
3. Seen. Each side waits until its synchronized copy of every pointer of the
   other side reads 0.
4. Run. Each side resumes once the other side has reached phase 3 or later,
   so that both have seen the other's zero before any pointer moves.

A side never moves more than one phase ahead of the other. A reset that comes
during a flush starts it again. A flush takes at most 64 cycles of the slower
clock after the reset ends. While it lasts the dsp side accepts body words only
to discard them, and holds descriptor beats; STATUS shows it. After it, the
first accepted descriptor starts a frame at address 0.

Frames that the dsp side started before it saw the flush begin are
discarded, each up to the next descriptor beat, tlast included. After
rst_otn_n falls, the dsp side sees the flush begin at the fourth or fifth
clk_dsp rising edge after the fourth clk_otn rising edge. A descriptor beat
that waits in the input slice when the flush begins, or arrives during it,
is held and starts its frame after the flush.

8. Registers
============

8.1 Access
----------

Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored. A
write is accepted when both the write address and the write data have been
seen: awready and wready are then 1 together for one cycle, and bvalid
follows and stays until bready. A read is accepted with arready for one cycle,
and rvalid with the data follows and stays until rready. One write and one
read may be outstanding together, and they do not wait for each other. If a
read and a write to one register are accepted in the same cycle, the read
returns the value from before the write. wstrb selects the bytes written.
An address outside the map gives SLVERR and reads 0. Reserved bits read 0.
Writes to read-only registers answer OKAY and change nothing. A write may
wait a few cycles, with awready at 0, after a CTRL write, after a CLEAR of
the otn counters, or after a cfg reset, while the value crosses to the otn
side. After a CTRL write or the end of a cfg reset, awready and wready rise
within eight clk_cfg cycles of awvalid and wvalid. bready and rready reach the bvalid and rvalid registers through one
gate, because AXI requires valid to fall in the cycle after the handshake;
every other port of the interface has its register next to the pin.

8.2 Map
-------

The registers are listed below.

+--------+------------------+--------+---------------------------------------------------+
| Offset | Name             | Access | Fields                                            |
+========+==================+========+===================================================+
| 0x000  | ID               | RO     | 0x5258_4446                                       |
+--------+------------------+--------+---------------------------------------------------+
| 0x004  | CTRL             | RW     | [0] RX_ENABLE (reset 1), [1] COL_ENABLE (reset 0) |
|        |                  |        | [2] IRQ_OUT_ENABLE (reset 1), from release 3.1;   |
|        |                  |        | reserved in earlier releases                      |
+--------+------------------+--------+---------------------------------------------------+
| 0x008  | STATUS           | RO     | [0] DSP_FLUSH, [1] OTN_FLUSH, [2] COL_AVAIL,      |
|        |                  |        | [3] COL_ACTIVE, [15:8] BUFFER_LEVEL               |
+--------+------------------+--------+---------------------------------------------------+
| 0x00C  | IRQ_STATUS       | RW1C   | sticky bits, section 8.4                          |
+--------+------------------+--------+---------------------------------------------------+
| 0x010  | IRQ_ENABLE       | RW     | one enable per IRQ_STATUS bit, reset 0            |
+--------+------------------+--------+---------------------------------------------------+
| 0x014  | CLEAR            | WO     | [0] clears the dsp counters, [1] the otn counters |
+--------+------------------+--------+---------------------------------------------------+
| 0x020  | FRAMES_IN        | RO     | descriptors accepted in range (dsp)               |
+--------+------------------+--------+---------------------------------------------------+
| 0x024  | FRAMES_PADDED    | RO     | frames completed with pad words (dsp)             |
+--------+------------------+--------+---------------------------------------------------+
| 0x028  | FRAMES_TRUNCATED | RO     | frames cut at their last information bit (dsp)    |
+--------+------------------+--------+---------------------------------------------------+
| 0x02C  | DESC_ERRORS      | RO     | descriptors out of range (dsp)                    |
+--------+------------------+--------+---------------------------------------------------+
| 0x030  | WORDS_DISCARDED  | RO     | body words discarded (dsp)                        |
+--------+------------------+--------+---------------------------------------------------+
| 0x034  | FRAMES_DROPPED   | RO     | frames discarded by a flush (dsp)                 |
+--------+------------------+--------+---------------------------------------------------+
| 0x038  | LAST_DESC0       | RO     | [15:0] I, [31:16] S of the last accepted frame    |
+--------+------------------+--------+---------------------------------------------------+
| 0x03C  | LAST_DESC1       | RO     | [15:0] P, [18:16] n of the last accepted frame    |
+--------+------------------+--------+---------------------------------------------------+
| 0x040  | FRAMES_OUT       | RO     | column frames ended with col_eof (otn)            |
+--------+------------------+--------+---------------------------------------------------+
| 0x044  | FRAMES_ZEROED    | RO     | column frames completed with zeros (otn)          |
+--------+------------------+--------+---------------------------------------------------+
| 0x048  | REQ_IGNORED      | RO     | requests ignored (otn)                            |
+--------+------------------+--------+---------------------------------------------------+

Counters are 32 bits wide and wrap, and a reset of their domain clears them. The dsp counters are read from clk_dsp
registers directly, because the two clocks are synchronous. The otn counters
and status bits reach the register file as a held word with a synchronized
toggle, and a change on the otn side shows within 40 clk_cfg cycles, counted
from the end of a cfg reset if one comes between. From release 3.2 on, a
reset of either domain alone leaves the toggle and the held word as they
stand, and the transfer in flight completes. Both start again from 0 only
while the two domains are in reset together. In release 3.1 and earlier an
otn reset clears the toggle even while a word is in flight, and otn sticky
bits can then be lost after the reset (section 8.4).
BUFFER_LEVEL is the write side's count of words written and not yet known to
be read. COL_ACTIVE is 1 from the acceptance of a request until the last
column word of its frame. STATUS bits 3 to 1 are free while the otn domain is
in reset. CLEAR reads 0 with OKAY.

FRAMES_DROPPED counts the frames whose last word had not reached the buffer
when the flush began. Frames wholly written and then discarded from the
buffer are not counted. WORDS_DISCARDED counts the body words discarded where
a descriptor beat is expected, after reset and during a flush included, and
the extra words after a late tlast. The words after an out-of-range
descriptor and those of a frame dropped by a flush are not counted.

LAST_DESC0 and LAST_DESC1 are loaded by the event that FRAMES_IN counts, so
they show the frame that FRAMES_IN counted last, also when a flush then drops
it. A dsp reset clears them to 0. In release 3.1 and earlier they skip a frame
whose descriptor is taken up in the clk_dsp cycle before the dsp side begins a
flush, although FRAMES_IN and FRAMES_DROPPED count it.

8.3 Counting and clearing
-------------------------

Events of the dsp domain are counted in clk_dsp, so an event in either
clk_dsp cycle of a clk_cfg period is counted. A write to CLEAR acts exactly once
in each domain. A counter that counts an event in the cycle in which its clear
acts reads 0 afterwards. CTRL.COL_ENABLE reaches the otn side as a held word
with a synchronized toggle. After a reset of the otn domain alone, the otn
side reloads the held word, and after a reset of the cfg domain alone the cfg
side sends its reset values once, which sets COL_ENABLE to 0 on the otn side
(section 3.3). The otn side's detector of the toggle is not reset, so a
transfer still in flight when the otn reset ends is taken after it, and the
last value written holds. No frame can be offered in that interval, because
an otn reset flushes the buffer (section 7).

8.4 Interrupts
--------------

IRQ_STATUS holds the sticky bits below. A bit is set by its event and cleared
by writing 1 to it; if both happen in one cycle, the bit stays set. irq is 1
while CTRL.IRQ_OUT_ENABLE is 1 and any bit of IRQ_STATUS AND IRQ_ENABLE is 1.
Release 3.0 and earlier have no IRQ_OUT_ENABLE and behave as if it were 1.

+-----+-----------------+-------------------------+--------+
| Bit | Name            | Set when                | Domain |
+=====+=================+=========================+========+
| 0   | DESC_ERROR      | DESC_ERRORS counts      | dsp    |
+-----+-----------------+-------------------------+--------+
| 1   | FRAME_PADDED    | FRAMES_PADDED counts    | dsp    |
+-----+-----------------+-------------------------+--------+
| 2   | FRAME_TRUNCATED | FRAMES_TRUNCATED counts | dsp    |
+-----+-----------------+-------------------------+--------+
| 3   | WORDS_DISCARDED | WORDS_DISCARDED counts  | dsp    |
+-----+-----------------+-------------------------+--------+
| 4   | FRAME_DROPPED   | FRAMES_DROPPED counts   | dsp    |
+-----+-----------------+-------------------------+--------+
| 5   | REQ_IGNORED     | REQ_IGNORED counts      | otn    |
+-----+-----------------+-------------------------+--------+
| 6   | FRAME_ZEROED    | FRAMES_ZEROED counts    | otn    |
+-----+-----------------+-------------------------+--------+

The dsp bits are held in clk_dsp and cleared by a dsp reset. The otn bits are
held in clk_cfg, set when an event moves the otn count received, and cleared
by a cfg reset. A CLEAR or an otn reset sets none.

An otn event counted in the 40 clk_cfg cycles before an otn reset, or during
it, may set no bit, because the reset clears the count before it crosses. So
may an otn event counted while the cfg domain is in reset. From release 3.2
on, every other otn event sets its bit within 40 clk_cfg cycles, or within 40
cycles of the end of a cfg reset. In release 3.1 and earlier an otn reset that
comes while a status word is in flight can leave the transfer out of step, and
then events counted after the reset can set no bit until a later reset.

irq comes from a clk_cfg register, so it follows IRQ_STATUS, IRQ_ENABLE and
IRQ_OUT_ENABLE one clk_cfg edge later. A CTRL write takes effect at the
clk_cfg edge that completes the write, after which bvalid is 1. With an
enabled bit pending, irq therefore rises at the next clk_cfg edge after a
write of IRQ_OUT_ENABLE = 1, and falls at that edge after a write of 0, in
the same cycle as after a write of IRQ_ENABLE. While IRQ_OUT_ENABLE is 0,
the sticky bits go on being set and IRQ_STATUS reads them, so no event is
lost. IRQ_OUT_ENABLE gates the irq pin alone. A CTRL write that changes
bit 2 alone still sends the CTRL word to the otn side and may hold the next
write for the wait of section 8.1, as every CTRL write does. The otn side
then reloads the COL_ENABLE it holds, so col_avail does not move.

The table below sets the two releases side by side.

+---------------------------------------+------------------------------+------------------------------------+
| Case                                  | Release 3.0                  | Release 3.1                        |
+=======================================+==============================+====================================+
| CTRL read after a cfg reset           | 0x1                          | 0x5                                |
+---------------------------------------+------------------------------+------------------------------------+
| CTRL write of 0x1 or 0x3              | irq follows the enabled bits | irq stays 0, sticky bits still set |
+---------------------------------------+------------------------------+------------------------------------+
| CTRL write of 0x5 or 0x7              | bit 2 ignored, reads 0       | irq follows the enabled bits       |
+---------------------------------------+------------------------------+------------------------------------+
| CTRL write without byte 0 in wstrb    | no change                    | no change                          |
+---------------------------------------+------------------------------+------------------------------------+
| dsp or otn reset alone                | CTRL unchanged               | CTRL unchanged, bit 2 included     |
+---------------------------------------+------------------------------+------------------------------------+

Software written for release 3.0 that writes CTRL must set bit 2 on release
3.1 to keep irq, because a write with bit 2 at 0 silences it.

9. Scan
=======

Every flip-flop except the synchronizers' is a scan flop on one of 16 chains,
each within one clock domain. With test_mode at 1 the internal resets are held
released, and with scan_en at 1 each chain shifts one bit a cycle from
scan_in[i] to scan_out[i]. ASAP7's scan flop has an inverting output, so a
chain may invert; the chain map in the integration notes gives each chain's
length and polarity.
