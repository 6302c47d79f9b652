Readout aggregator and corner-turn unit
=======================================

The readout aggregator and corner-turn unit (``roa``) takes the 16 serial links
of the readout ICs of a 4,096-column flat panel, aligns and deskews them, forms
one correlated double sample (CDS) pixel per channel, and turns the 16
interleaved column streams into one raster line on a 64-bit AXI4-Stream master
port. It is built on sky130hd at 100 MHz with eight 512x32 SRAMs, as one flat
block in two outline revisions (A and B) made from one netlist. Release 2.0 is
this 100 MHz grade. Release 1.3 is the 75 MHz grade of the same block, with the
same ports, registers and behaviour at the ports.

This document is the specification. The ports and registers, with their timing
and the outcome wherever two requests meet, are in the interface
specification. Floorplan and clocking are in the floorplan chapter, and the
constraints in the constraints chapter.

.. contents::
   :local:
   :depth: 1

Data flow
---------

Each link delivers 16-bit words from a deserializer outside the block, one word
per ``link_clk`` cycle. A word aligner per link finds the framing word at one
of 16 bit offsets and locks the word boundary. The aligner then checks the
packet format and passes the payload words of each line packet, with a 2-bit
word type, to the link's deskew FIFO.

The deskew FIFOs cross into ``core_clk``. The line sequencer releases a line
when every link of the release set has the first word of the same line at its
FIFO head, and then pops all those FIFOs together. The popped words of each link
go to its CDS subtractor, which pairs the reset and signal samples of each
channel, checks their tags and forms the pixel. The write crossbar writes the 16
pixels of one channel position into the eight banks in two cycles.

Each bank is one 512x32 SRAM. Half of every bank belongs to each of the two
ping-pong halves, so one line fills one half while the raster reader sends the
previous line from the other half. The raster reader reads two banks per cycle
and sends four pixels per beat, 1,024 beats per line.

The register port crosses from ``reg_clk`` into ``core_clk`` and gives access to
the register file: link enables, lock status, offsets, errors and counts.

Clocks and limits
-----------------

The three clocks are mutually asynchronous. Each has a setup uncertainty of 3%
of its period and a hold uncertainty of 0.05 ns.

.. list-table:: Clocks of the 100 MHz grade
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - 75 MHz grade (release 1.3)
   * - ``core_clk``
     - 100 MHz
     - 10.000 ns
     - 0.30 ns
     - 13.333 ns, 0.40 ns
   * - ``link_clk``
     - 40 MHz
     - 25.000 ns
     - 0.75 ns
     - 33.333 ns, 1.00 ns
   * - ``reg_clk``
     - 33.3 MHz
     - 30.000 ns
     - 0.90 ns
     - 40.000 ns, 1.20 ns

Every clock keeps the ratio that it had to the others in release 1.3, so the
counts of one clock's cycles in another's, such as the 2,585 core cycles of the
shortest line, are those of release 1.3. The reset lengths are given in
nanoseconds and so take more cycles of each clock (see Resets). Scan shift and
capture run every clock at 40 ns, as before.

Every figure and rule of this specification holds for clocks within these
tolerances of their nominal periods, which are the clock sets of the testbench:
``core_clk`` within 0.5%, ``link_clk`` and ``reg_clk`` within 1%, each drifting by
at most 0.1%. The tolerated link skew needs the core clock to be fast enough
against the link clock (see Round trip). The clocks' phases are free.

The port budgets are the delays of the logic outside the block. They do not
shrink with the block's clock, so they are the same in nanoseconds as in
release 1.3:

.. list-table:: Port budgets in functional operation
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``link_data``
     - ``link_clk``
     - input 12.0 ns
   * - ``m_axis_tready``
     - ``core_clk``
     - input 6.0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     - output 6.7 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 16.0 ns
   * - ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     - output 16.0 ns

The deskew FIFO's pointer crossings are bounded at 3.75 ns (see Round trip).
Power at the whole workload run, at the typical corner with 5 mW counted for
each SRAM, must be at most 96 mW on both revisions. Every other limit is that
of release 1.3: a line leaves in 1,024 consecutive beats, its first beat within
six core edges of the line's last bank write, and the outline, pins and macro
places are kept.

Link word format
----------------

Bit 15 of each deserialized word is the earliest bit on the wire. Between lines
a link sends at least eight framing words. A line packet is 1,026 words: a start
marker, 1,024 payload words and an end marker.

.. list-table:: Link word codes
   :header-rows: 1

   * - Word
     - Code
     - Use
   * - Framing
     - ``16'hF628``
     - idle word between lines, used to find the word boundary
   * - SOF
     - ``16'hA5F1``
     - start marker of the first line of a frame
   * - SOL
     - ``16'hA5F2``
     - start marker of every other line
   * - EOL
     - ``16'hA5F4``
     - end marker
   * - Reset tag
     - ``{7'b1100101, 1'b0, channel[7:0]}``
     - payload word 4c, before the reset sample of channel c
   * - Signal tag
     - ``{7'b1100101, 1'b1, channel[7:0]}``
     - payload word 4c + 2, before the signal sample of channel c

Payload word 4c + 1 is the reset sample and 4c + 3 the signal sample of channel
c, both unsigned 16-bit values. The framing word never equals itself at a
non-zero bit offset of two framing words in a row, nor of a framing word next to
any of the three markers, so a run of framing words shows it at one offset only.

A line therefore takes at least 1,034 link cycles, which is 25.85 us or 2,585 core
cycles. A frame is a SOF line followed by any number of SOL lines.

Word aligner
------------

The aligner keeps the last two words as a 32-bit window ``{previous, current}``.
The word at offset k (0 to 15) is ``window[15+k:k]``.

While unlocked, the aligner compares the framing word at all 16 offsets in every
cycle. It counts framing words seen at one offset in consecutive cycles, and
locks at that offset when the count reaches four. A cycle with no match, or a
match at another offset, starts the count again.

While locked, the aligner reads one aligned word per cycle and checks it against
the packet state.

.. list-table:: Checks of a locked aligner
   :header-rows: 1

   * - State
     - Word
     - Check
     - Action
   * - idle
     - framing word
     - good
     -
   * - idle
     - SOF or SOL
     - good
     - enter the packet at payload position 0
   * - idle
     - any other word
     - bad
     -
   * - packet, position 4c or 4c + 2
     - tag header ``7'b1100101`` with the reset/signal bit of its position
     - good, else bad
     - pass the word
   * - packet, position 4c + 1 or 4c + 3
     - any
     - none
     - pass the word
   * - after position 1,023
     - EOL
     - good, else bad
     - return to idle in either case

The aligner does not check the channel number of a tag. The CDS subtractor does.
A good check clears a count of consecutive bad checks. Four bad checks in a row
unlock the aligner. A packet in progress is then cut off: its remaining words
are not passed on, and the aligner searches again. The idle gap of at least
eight framing words lets an aligner that lost lock in one line lock again before
the next start marker.

Each passed word carries a type:

.. list-table:: Word types
   :header-rows: 1

   * - Type
     - Code
     - Word
   * - payload
     - ``2'b00``
     - payload positions 1 to 1,022
   * - last
     - ``2'b01``
     - payload position 1,023
   * - first of an SOL line
     - ``2'b10``
     - payload position 0 after SOL
   * - first of an SOF line
     - ``2'b11``
     - payload position 0 after SOF

Markers are not stored in the FIFO. Their kind rides on the first and last
payload words.

Deskew FIFO
-----------

Each link has a FIFO of ``DESKEW_DEPTH`` entries of 18 bits (16 data bits and the
word type). ``DESKEW_DEPTH`` is even, between 8 and 24. It is 14, the depth that
brings the block nearest its planned 38,000 placed cells (the first synthesis
record in runs/ gives the counts). The tolerated link-to-link skew is
``DESKEW_DEPTH - 4`` words, 10 words at a depth of 14. The routed block of
the release 1.0 run holds 39,257 placed cells at this depth in revision A and
38,785 in revision B, about 450 of them spare cells, so its planned size is
corrected to about 39,000.

Pointers count over ``2 * DESKEW_DEPTH`` states in a reflected Gray code that is
cyclic over those states: the middle ``2 * DESKEW_DEPTH`` codes of the Gray code
of the next power of two. Every step, including the wrap, changes exactly one
bit, so a pointer captured by a synchronizer in the middle of a step reads
either its old or its new value. The write pointer is registered with the data
word. The full flag compares the write pointer with the synchronized read
pointer directly, and the empty flag the read pointer with the synchronized
write pointer. Each entry is written through its own clock gate. The storage is
read in ``core_clk`` through a multiplexer addressed by the read pointer, and a
word is read only after the synchronized write pointer shows it.

Write side
~~~~~~~~~~

The write side of a link takes a line only when its link is locked and
enabled. The enable bit comes from the register file through a synchronizer in
the link domain and is judged at the line's first payload word, so a change of
enable in the middle of a line never cuts that line. A locked and enabled link
writes the 1,024 payload words of every line whose first word finds it idle.

A link is armed, and shows itself active to the sequencer, while it is locked,
enabled and idle, and either between lines or past the middle of a line as its
own words show. It is between lines from its lock, which the aligner finds only
in the gap between packets, while its aligner is in that gap, and from the
moment the last payload word of a line passes its write side, taken or not,
until the next first word passes. It is past the middle of a line once its
aligner has passed 512 of the line's payload words. While it writes a line it
stays active until the line's last word. A write side leaves reset unarmed.

A link that is enabled, leaves reset or ends a flush after its own start
marker has passed therefore arms at the middle of that line, or at once if it
is already past it, and joins at its next start marker. At the middle of a line
every other link within the tolerated skew has shown its first word of that
line, so the link never holds that line's release. The next line's first words
are still about half a line away, so a link that lags the others by up to
``DESKEW_DEPTH - 4`` words, more than the framing gap, is a candidate of the next
line before they are shown. A link misses its next line only when it arms
after the others' first words of that line have been shown. That happens when
it lags the others by more than its framing gap and finds lock in that gap, or
is enabled or ends a flush in the last words of its line, after those first
words. It then writes the line on its own, nobody pops it, so it overflows and
flushes, and it joins the line after.

The write side flushes its FIFO, first words included, in two cases:

- the FIFO is full when a word must be written (overflow error),
- the aligner loses lock in the middle of a line.

When the aligner loses lock in the middle of a line, the write side also sets
its stopping flag on the edge of its last write, and holds it until its flush
request is up. The flag tells the sequencer that this link's line has ended
early (see Round trip).

A cleared enable bit takes effect at the next start marker. The FIFO then holds at
most the tail of the line in progress, which the sequencer pops with that line.

A flush is a four-phase handshake. The write side stops writing, and raises its
flush request at least one link cycle after its last write, so that the
synchronized write pointer has arrived in the core domain first. The read side
discards every word until the FIFO is empty and raises its acknowledge. The write
side then drops its request, the read side drops its acknowledge, and the write
side returns to idle and arms again as described above. Any words of the current
line that arrive meanwhile are dropped. A flush request
carries its cause (overflow or not), held stable for the whole handshake.

Round trip
~~~~~~~~~~

A link that leads another keeps its lead in its FIFO. Each word of the lagging
link must cross into the core domain, be popped, and the read pointer must cross
back before the leading link's FIFO fills. The loop starts at the link edge W that
writes a word of the lagging link. At 100 MHz core and 40 MHz link clocks it
takes at most:

.. list-table:: Pointer round trip at 100/40 MHz
   :header-rows: 1

   * - After W (ns)
     - Event
   * - 3.75
     - ``wr_gray_q`` reaches the first stage of ``u_wr_gray_sync`` (crossing
       bound)
   * - 13.75
     - C1, the first core edge after that, takes it into the first stage
   * - 23.75
     - C2, the synchronizer's output shows the word and the FIFO's head is valid
   * - 33.75
     - C3, the sequencer's copy of the head takes it
   * - 43.75
     - C4, the pop, decided from the copies in the cycle after C3, moves
       ``rd_gray_q``; for a line's first words this is the edge that
       registers the release
   * - 47.5
     - ``rd_gray_q`` reaches the first stage of ``u_rd_gray_sync`` (crossing
       bound)

The first stage of the read pointer's synchronizer therefore takes the pop at
the second link edge after W, within 50 ns, and the full flag shows it after
the third. The leading link writes at most three words (at W + 1 to W + 3)
before it sees the pop, so a link that leads another by S words holds at most
S + 3 words. A skew of ``DESKEW_DEPTH - 4`` words leaves one entry of margin,
and a skew of ``DESKEW_DEPTH - 3`` words or more can overflow.

The loop has 2.5 ns of slack at the nominal clocks, and 1.8 ns with the
testbench's clock set 1 (core 10.05 ns, link 24.75 ns, so 47.7 ns against
49.5 ns). One more core edge in it would cost a word of skew, so the pop moves
the read pointer on the edge that ends the cycle in which it is decided (see
Popping), and each pointer crossing is bounded at 3.75 ns. The same holds for
the first words of a line: the release is decided in the cycle after C3 from the
same copies, and the first words are popped on the edge that registers it, so the
line's first pop is not a cycle later than the others. The loop also needs the
pop at C4 not to be held back by the rule of at most one line pop every second
cycle. The lagging link's words come every 2.5 core cycles, so the previous pop
was at least two cycles earlier.

The loop holds only while the lagging link writes. When a member of a line
loses lock, its writes stop, the pops stop with them, and a link that leads it
by ``DESKEW_DEPTH - 4`` words fills one link cycle later. Its flush request rises
two link cycles after its last write, too late for the leading links. The
member's stopping flag is therefore set on the edge W of its last write and
crosses into the core domain under the same 3.75 ns bound as the write pointer,
so the sequencer's copy of it takes it at C3, with the copy of the last word's
head. The line is abandoned in the cycle after C3, and the edge that ends that
cycle, C4, discards the heads of the leading links in place of the line pop
that the abandon holds back. When the flag's first stage resolves a cycle late,
the last word is popped at C4 as usual, and the discard follows two cycles
later, no later than the pop of the member's next word, 25 ns on, would have
come. The leading links' read pointers therefore move as if the member had
kept writing, and the discard pops, one every second cycle, then stay ahead of
their writes.

Line sequencer
--------------

Release
~~~~~~~

A link is a candidate when its write side reports it armed or writing (the
link's active flag, synchronized into the core domain) and no flush is under way.
While no line is in progress and no link reset is seen the sequencer:

- discards, one word per cycle, the head of every candidate FIFO whose head is
  not a first word,
- releases a line when there is at least one candidate and every candidate has a
  first word at its head.

The candidates at the release form the release set, which is stored with the
line and its half. Their first words are popped on the edge that registers the
release. Links outside the release set are not popped during the line.

The sequencer remembers the kinds (SOF or SOL) of the first words that
candidates have shown since the last release, those of links that have flushed
since included. If both kinds were shown, the line is released only to be
dropped: it is popped and nothing is written, it is counted nowhere, and the SOL
lines after it are dropped up to the next SOF line, since the block cannot tell
whether it was the first line of a frame.

Popping
~~~~~~~

The release pops the first words. After it the sequencer pops all FIFOs of the
release set together, one word per cycle, whenever every one of them holds a
word, at most every second cycle. The 1,024 pops of a line carry the payload
position 0 to 1,023 to the CDS subtractors. The position is 0 whenever no line is
in progress, so the pop of the release needs no other value.

The sequencer decides from copies of each FIFO's head status, registered beside
it, so that the wires from the 16 FIFOs end in registers. The copies of the head
valid flag, the word type and the active flag show each FIFO as it was one cycle
earlier. The valid and candidate flags, and a flag for each link that does not
hold back a release, are formed before those registers, to keep the path from
the copies through the pops to the read pointers short. The flushing copy is loaded from the FIFO's flush request synchronizer,
as the FIFO's own flushing flag is, so it is never late. The stopping copy is
loaded from the FIFO's stopping flag synchronizer. A pop leaves the
sequencer without a register. The FIFO's read pointer moves, and the CDS
subtractor takes the popped word, on the edge that ends the cycle in which the
pop is decided. In the next cycle the copy of that FIFO still shows the popped
word, so the FIFO is neither popped nor discarded in that cycle. An assertion in
the RTL checks that no FIFO is popped while its head is not valid.

The line is abandoned when any of these occurs:

- a link of the release set shows its stopping flag (lock lost in the middle
  of its line) or starts a flush (an overflow, or the lock loss),
- a popped word type differs from the expected one (payload at positions 1 to
  1,022, last at position 1,023; the release has checked the first words), on
  any link of the set,
- a link reset is seen,
- no word is popped for 4,096 core cycles.

The edge that registers the abandon also discards, as if no line were in
progress, so no FIFO waits a cycle for the discard rule.

An abandoned line is counted in ``ABANDON_COUNT``. Its half returns to empty,
and output resumes at the next SOF line. The sequencer returns to the release
state, where the discard rule clears the rest of the line from every FIFO, so
the links realign at the next start marker.

``link_clk`` may stop in functional operation, for example while the link
receivers retrain. A line in progress is then abandoned after 4,096 core cycles
without a pop, and output resumes at the next SOF line once the clock runs
again. A line that had not been released waits in the FIFOs while the clock is
stopped.

Ping-pong halves
~~~~~~~~~~~~~~~~

Each half is empty, filling, full or draining. At a release the line goes to an
empty half (the one not filled last, if both are empty). If neither half is
empty, the line is dropped whole: it is still popped, nothing is written, and
``OVERRUN_COUNT`` is incremented. If the dropped line is an SOF line, every
following SOL line of that frame is dropped too, so that every frame that leaves
starts with TUSER. After any reset of the core domain, after an abandoned line,
after a line of mixed start markers, and after a link reset while a line that
had shown an SOF first word was pending, lines are dropped in the same way,
without a count, up to the next SOF line.

A filling half becomes full when the bank writes of the last channel of the line
have been taken by the SRAMs. The raster reader starts on a full half at once if
it is idle, which marks the half draining. The half becomes empty again when the
SRAMs have delivered the read data of its last beat. Writes and reads never
address the same half at once, so the SRAM's two ports never meet on one word.

CDS subtractor
--------------

The CDS subtractor of a link takes the popped words of its link with their
payload position p. Position p belongs to channel ``p[9:2]``. The tag at position
4c must be a reset tag of channel c, and the tag at 4c + 2 a signal tag of
channel c (header, reset/signal bit and channel number all equal). The subtractor
computes::

    pixel = clamp(signal - reset + offset, 0, 65535)

with ``offset`` the link's signed 16-bit offset register, latched when position 0
is popped, so a new offset takes effect at the next line. If either tag of a
channel is wrong, the pixel is written as zero at the channel given by the
position, the link's ``TAG_ERROR`` bit is set, and ``TAG_ERROR_COUNT`` counts one
for each channel position at which any link of the set had a wrong tag. The line
still completes.

The sum takes two core cycles after each sample, through pipeline registers,
because one 18-bit carry chain does not fit in a 10 ns cycle at the slow corner.
Each sum is split at bit 8 into a low byte and the upper ten bits, and the carry
out of the low byte is registered, so no carry chain is longer than ten bits.
The signal sample is added to both parts of the base in the first cycle after
its pop. In the second, the low byte's carry is added to the upper bits, and the
clamp and the tag result are applied.

.. list-table:: CDS pipeline
   :header-rows: 1

   * - Edge
     - Registers loaded
   * - R, pop of the reset sample (4c + 1)
     - ``sample_q`` takes the reset sample
   * - R + 1
     - ``base_low_q``: ``offset[7:0] - reset[7:0]`` with its carry
   * - R + 2
     - ``base_high_q``: bits 17 to 8 of ``offset - reset``
   * - S, pop of the signal sample (4c + 3)
     - ``sample_q`` takes the signal sample
   * - S + 1
     - ``sum_low_q``: low byte of ``base + signal`` with its carry;
       ``sum_high_q``: upper bits of ``base + signal`` without that carry; the
       channel's tag result
   * - S + 2
     - ``pixel_q``: carry added to the upper bits, clamped, zero on a wrong tag;
       ``pixel_valid`` and ``tag_error``

Each stage reads ``sample_q`` before the next sample replaces it, so the
subtractor is correct for pops in consecutive cycles, although the sequencer pops
at most every second cycle. The sequencer carries channel, half and write flag
alongside, so that ``set_valid`` reaches the write crossbar with the pixels at
S + 2.

Each register group of the subtractor is clocked through a clock gate of its
own, whose enable is the group's load condition, so that its clock pins toggle
only in the cycles in which it loads:

.. list-table:: CDS clock gates, one set per link
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_offset_gate``
     - ``offset_q`` (16)
     - pop at position 0
   * - ``u_sample_gate``
     - ``sample_q`` (16)
     - pop at an odd position
   * - ``u_base_low_gate``
     - ``base_low_q`` (9)
     - edge R + 1
   * - ``u_base_high_gate``
     - ``base_high_q`` (10)
     - edge R + 2
   * - ``u_sum_gate``
     - ``sum_low_q``, ``sum_high_q`` and the tag result (20)
     - edge S + 1
   * - ``u_pixel_gate``
     - ``pixel_q`` and ``tag_error`` (17)
     - edge S + 2

A channel takes four pops, ten core cycles at the link word rate. In them the
sample group loads twice, the other groups once, and the offset group once a
line, so the 88 gated flops of a link are clocked in about one cycle in ten.
The gates replace the groups' enable multiplexers.

Corner turn
-----------

Write mapping
~~~~~~~~~~~~~

The pixel of link L and channel c of a line in half h goes to

- bank ``k = (L + c[7:1]) mod 8``,
- address ``{h, L[3:0], c[7:4]}``,
- the halfword ``c[0]``: write mask ``4'b0011`` for ``c[0] = 0`` and ``4'b1100`` for
  ``c[0] = 1``, with the pixel replicated in both halves of the data word.

For one channel c, links 0 to 7 use eight different banks, and links 8 to 15 the
same eight. The write crossbar holds the 16 pixels of one channel and writes
links 0 to 7 in one cycle and links 8 to 15 in the next. Pixel sets come at most
every four cycles, so the crossbar never stalls the pops. The data and mask for
each bank are selected and registered next to the bank.

The holding registers load only when a pixel set arrives, and the write address,
pixel and halfword registers of a bank only for a write to that bank. Each of
these groups is clocked through a clock gate of its own, enabled by the group's
load condition, to save the clock power of the edges at which it would reload
the same value.

Read mapping
~~~~~~~~~~~~

Raster beat b (0 to 1,023) of a line in half h' carries link ``L = b[9:6]`` and
channels ``4*b[5:0]`` to ``4*b[5:0] + 3``. Word 0 (the lower two channels) is in bank
``k0 = (L + 2*b[1:0]) mod 8`` and word 1 in bank ``(k0 + 1) mod 8``, both at address
``{h', L[3:0], b[5:2]}``. The beat is ``TDATA = {word 1, word 0}``, so ``TDATA[15:0]``
is the lowest column of the beat. Every beat reads two different banks, and four
beats in a row read each bank once. Columns of links outside the line's release
set are sent as zeros.

Each bank captures its read data in flops at the SRAM's ``dout1`` pins and, in
the next cycle, drives it onto the word-0 or word-1 bus, which is zero while the
bank is not selected. Each read channel has one pair of buses, which passes
from bank to bank along the channel, west to east: banks 4c, 4c + 2, 4c + 1
and 4c + 3 face channel c, and each ORs its word into the buses from the bank
before it, so that only 64 bits a channel run east to the reader, which ORs the
two channels. Every byte of each bus has a drive flop of its own,
eight per bank, so that one flop enables 8 bits rather than 32. The capture
flops are clocked through a gate that opens only at the edge after the SRAM
samples a read of the bank, because the bus is not driven from them otherwise.

.. list-table:: Read capture and drive registers of bank k (``g_bank[k].u_bank``)
   :header-rows: 1

   * - Register
     - Bits
     - Use
   * - ``capture_q``
     - 32
     - read data, taken at the ``dout1`` pins
   * - ``word0_drive_q``
     - 4
     - bit n enables byte n of the word-0 bus
   * - ``word1_drive_q``
     - 4
     - bit n enables byte n of the word-1 bus

Raster reader
-------------

The reader issues one read per cycle while it holds a credit and a line is
draining. The beats that the banks return enter the output FIFO, which holds six
beats: a two-entry output stage at the east pins and a store of four behind it.

The output stage drives AXI4-Stream. Its entries are written in turn and read in
turn, and every port output is taken from the entry that the stage's read
pointer selects, so each output is one multiplexer after a register. The read
pointer is the only register that ``m_axis_tready`` reaches. It moves on each
edge at which a beat transfers. The stage entries, the store and the credits
see the transfer one edge later, from the pointer and a copy of it delayed by
one edge, so ``m_axis_tready`` never reaches them or the SRAM address path. At
10 ns, after the 6.0 ns input delay, the 6.7 ns output delay and 0.3 ns of setup
uncertainty, the block keeps 3.7 ns from ``m_axis_tready`` to the pointer and
3.0 ns from the clock to the outputs.

A beat from the capture flops goes straight into the next stage entry when that
entry is free and the store is empty, and into the store otherwise. The stage
takes one beat per cycle, from the store first, and an entry becomes free on the
edge after its beat transfers. Every stage entry and every store entry is
written through a clock gate of its own that opens only at the edge at which
the entry loads. While ``m_axis_tready`` stays high, the store is never written.

Credits start at six. One is taken when a read is issued and returned on the
edge after its beat transfers, six edges after the issue when
``m_axis_tready`` is high. Six credits therefore let the reader issue in every
cycle, and the stage and the store together hold every beat that can be in
flight while ``m_axis_tready`` is low.

``m_axis_tlast`` marks beat 1,023 of every line, and ``m_axis_tuser`` beat 0 of an
SOF line. With ``m_axis_tready`` held high, a line leaves in 1,024 consecutive
beats.

Latency
~~~~~~~

E0 is the core edge at which the SRAM takes the last write of a line. The
latency is the number of core edges after E0 up to and including the edge at
which the line's first beat transfers (``m_axis_tvalid`` and ``m_axis_tready``
high). With the reader idle and ``m_axis_tready`` high:

.. list-table:: Read pipeline
   :header-rows: 1

   * - Edge
     - Event
   * - E1
     - the read address register loads the first beat's address
   * - E2
     - the SRAM samples the address; data follows half a cycle later
   * - E3
     - the capture flops at the SRAM pins take the data
   * - E4
     - the selected pair enters the output stage and ``m_axis_tvalid`` rises
   * - E5
     - the first beat transfers

The latency is five edges, against a limit of six. The output stage takes the
place of the port register, so it adds no edge. No further stage can be added
between the banks and the port. An assertion in the RTL holds the latency at six
or less in every simulation, and a separate simulation measures it from E0.

Register file
-------------

The register file sits in the core domain behind the register port. The port
holds the address, write data and write enable of an access in ``reg_clk``
registers while its request is up, and its core side carries out the access on
the core edge after its request synchronizer shows the request.

The register file decodes the held address into a one-hot select register
(``select_q``, one bit for each register and for each offset). It loads on every
core edge while no request is seen and holds while one is. The held address and
the request leave the register domain on the same edge, and the address reaches
the core domain within one core period, the bound of that crossing, while the
request takes at least one more core edge through its synchronizer. The select
is therefore settled on the edge at which the request is seen, and the read
multiplexer and the write enables both start from it on the next edge. The read
and the write of an access happen on that one edge, as in release 1.3, and a
read returns the value from before a write on the same edge. The select
register has no reset, like the held fields it decodes.

Each 32-bit counter is split at bit 16. The lower half counts the events, and
its carry out is registered and added to the upper half on the next edge. A
read in the cycle in which a carry is pending returns the upper half with that
carry added, which is the sum that the upper half loads on the next edge, so a
read never returns a torn value (the lower half wrapped and the upper half not
yet counted). A clearing write clears both halves and the pending carry. An
assertion in the RTL compares every counter on every edge with a whole 32-bit
count of the same events and clears. The testbench never counts to 65,536, so
the unit test of the register file (``make unit-regs``) takes each counter
across the wrap of its lower half, with reads and clears on the edges around
it, and shows the assertion failing on a copy that reads the counters without
the pending carry.

The offsets and the counter halves seldom load, so each is clocked through a
clock gate of its own (``roa_clock_gate``, test enable on ``scan_en``) whose
enable is exactly its load condition:

.. list-table:: Register clock gates
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - ``OFFSET0`` to ``OFFSET15``
     - 16, one per offset
     - a write to that offset
   * - lower half of each counter
     - 5
     - a clearing write or an event
   * - upper half of each counter
     - 5
     - a clearing write or a pending carry

These 416 flops then take a clock edge only when they load. The link enables,
the error bits, the select register and the carries stay on the core clock.

Resets
------

Each reset input is active low, asserted asynchronously and released through a
two-flop reset synchronizer in its own clock domain. The clocks run during
reset.

The core reset then reaches each region of the core domain through a last
synchronizer stage of its own, the region's release flop. The pin clears it
together with the two shared stages, and it takes the synchronizer's output,
so it is released one core edge after the synchronizer. Every region therefore
leaves reset on the same core edge, and each region's reset net has a whole
core period to reach its flops.

.. list-table:: Core reset regions
   :header-rows: 1

   * - Region
     - Release flop
     - Resets
   * - FIFO read sides
     - ``u_fifo_read_reset``
     - the core side of every deskew FIFO, which a link reset also holds in
       reset through ``link_hold_q`` (below)
   * - sequencer
     - ``u_line_seq_reset``
     - the line sequencer and the synchronizer that shows it a link reset
       (``u_link_down_sync``)
   * - CDS
     - ``u_cds_reset``
     - the 16 CDS subtractors
   * - crossbar and banks
     - ``u_bank_reset``
     - the write crossbar, the banks and their SRAM port gates
   * - reader
     - ``u_reader_reset``
     - the raster reader with its output FIFO, and the latency assertion
   * - register file
     - ``u_regs_reset``
     - the register file and the core side of the register port

The FIFO write pointers, and the write sides' synchronizers of the read
pointers, are cleared by the reset of the read sides through a reset
synchronizer in the link clock (``u_read_running_sync``). The pointers of both
sides are therefore cleared together, and each side leaves reset in its own
clock, the write sides at least one link period after the read sides. The rest
of each write side is reset by the link reset, by the read sides' reset, and by
the link reset flag below.

A link reset reaches the core domain only through the two-flop synchronizer
``u_link_down_sync``, which samples the flag ``link_ok_q``. The link reset clears
the flag at once, and the flag returns at a link edge after the link domain has
left reset and seen the read sides in reset. While the synchronized flag
(``link_down``) is high the sequencer releases and discards nothing and abandons
a line in progress, and the flop ``link_hold_q`` holds the read sides in reset
from the core edge after it rises to the edge after it falls. The read sides are so
reset on one core edge, and the sequencer never sees some links of a link reset
and not others. The write sides stay in reset until the read sides have been
reset and released again, however short the link reset.

In ``test_mode`` the reset synchronizers and the release flops are bypassed to
the reset ports, so scan controls every reset. The core and link reset pins then
reset both sides of the FIFOs directly, and the link reset flag returns at the
first link edge after the link reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``link_rst_n``
     - aligners unlock and write sides return to idle; the sequencer sees the
       link reset through a synchronizer, abandons a line in progress and
       releases nothing; the FIFO read sides are reset on the next core edge,
       and both FIFO pointers are cleared; the write sides leave reset on the
       fifth or sixth link edge after the reset ends (``make fifo-resets``),
       before the aligners can lock again
     - 200 ns (8 link cycles)
   * - ``core_rst_n``
     - read sides, sequencer, CDS, crossbar, reader (``m_axis_tvalid`` low),
       counters and registers return to their reset values; the FIFO write sides
       are reset at once and released in the link clock, and then wait for the
       next start marker; the register port holds its acknowledge low
     - 200 ns (about 6.7 register cycles)
   * - ``reg_rst_n``
     - the register port's request and acknowledge flops return to idle; the held
       address, data and write enable are not reset
     - 200 ns (about 6.7 register cycles)

Both FIFO pointers are cleared only together, by the reset of the read sides,
and the write sides leave reset after the read sides, so neither side ever sees
the other's pointer jump. Both FIFO pointers are zero in both domains before
either side leaves reset.

The minimum lengths cover the slowest synchronizer that must see each reset. A
two-flop synchronizer needs up to three cycles of its clock to show a level:

.. list-table:: Time for a reset to be seen
   :header-rows: 1

   * - Domain
     - Stages
     - Time
   * - ``reg_clk`` (30 ns)
     - synchronizer
     - 90 ns
   * - ``link_clk`` (25 ns)
     - synchronizer
     - 75 ns
   * - ``core_clk`` (10 ns)
     - synchronizer and region release flop
     - 40 ns

The 200 ns figure leaves 110 ns of margin over the slowest case, the register
domain.

After the core domain leaves reset, output resumes at the next SOF line. No port
accepts a transfer while the logic behind it is in reset: ``m_axis_tvalid`` and
``reg_ack`` stay low and link words are ignored.

Detailed rules
--------------

These rules settle cases that the sections above leave open. The reference
model follows them.

Aligner:

- When the framing word matches at several offsets, the offset being counted
  keeps its count. Otherwise the lowest matching offset starts a new count at 1.
- Sample positions (4c + 1 and 4c + 3) neither count as checks nor clear the
  count of bad checks.
- The word on which the fourth bad check falls is not passed on. A wrong end
  marker can be that fourth check; the line is then already complete and is
  kept.

Deskew FIFO and write side:

- A first word that meets a full FIFO is an overflow like any other word.
- A link is active while its write side is armed or writing. It is not active
  during a flush or while either domain is in reset, and it is armed only
  between lines or past the middle of a line (see Write side).
- The write side takes or leaves a line on the third link edge after the edge
  that samples the last bit of its start marker at ``link_data``, with the
  enable that has reached the link domain by then. The link is armed or not for
  that line at the same edge.
- A flush lasts, from the link edge that starts it to the write side's return to
  idle, about eight link cycles for the four synchronizer crossings of its
  handshake, plus one core cycle for each word that the read side discards: about
  9 link cycles after a lock loss with few words in the FIFO, and about 14 after
  an overflow at a depth of 14. A flush costs the link the next line only when it
  starts less than that length before the link's next start marker, because the
  next first word then passes while the flush is under way.
- A link that leads the others by ``DESKEW_DEPTH - 3`` to ``DESKEW_DEPTH - 1``
  words overflows after the release, and the line is abandoned. The round trip
  leaves no margin at ``DESKEW_DEPTH - 3`` words, so that lead is not promised
  either way, although every line tried at it overflowed (*Verification*).
- A link that leads the others by ``DESKEW_DEPTH`` words or more, and by less
  than half a line, overflows before their first words arrive. Its flush is
  under way at the release, or has ended in the first half of the line so that
  the link is not armed, so it is no candidate, and every line leaves without
  it, its columns zero and its ``OVERFLOW`` bit set.
- A link that lags the others by ``DESKEW_DEPTH`` words or more makes each of
  them overflow in the same way, and every line leaves with that link alone.
- A line whose candidates have shown first words of both kinds is never sent and
  never counted. Once every candidate left shows a first word it is popped as a
  dropped line, and the SOL lines after it are dropped, without a count, up to
  the next SOF line.

Line sequencer:

- A pop is decided from the copies of the heads and moves the read pointer at
  the end of the same cycle. The first words of a line are popped on the edge
  that registers its release. Each FIFO is popped at most every second core
  cycle, which is faster than the link word rate and keeps the three-word round
  trip.
- A line is abandoned at the end of the 4,096th consecutive cycle without a pop.
  The word types of a pop are compared in the cycle in which it is decided (D),
  and a wrong type abandons the line in cycle D + 2.
- After a reset of the core domain the first line goes to half 0.
- ``OVERRUN_COUNT`` counts only lines dropped because neither half was empty.
  SOL lines dropped by the frame rule, or while waiting for an SOF line after a
  reset or an abandoned line, are not counted. A dropped line that is later
  abandoned counts in both ``OVERRUN_COUNT`` and ``ABANDON_COUNT``.
- A link reset abandons and counts a line in progress, and output resumes at the
  next SOF line.
- A line whose start markers have reached some links, but which is not released
  when the link reset is seen, is lost without a count. If a candidate had shown
  an SOF first word of it, the SOL lines after it are dropped up to the next SOF
  line; otherwise the frame goes on with its next line.
- A link reset before any start marker of the next line has reached a link drops
  nothing, since it resets no core state.
- Tag errors are set and counted for every completed channel of a released
  line, whether the line is written or dropped, but not for channels still in
  the pipeline when a line is abandoned. ``TAG_ERROR_COUNT`` increments one cycle
  after the ``TAG_ERROR`` bit is set.
- ``OVERFLOW`` bit i is set when link i's flush request arrives with the overflow
  cause.
- ``LOCK_LOST`` bit i is set when link i's synchronized lock status falls while
  ``LINK_ENABLE`` bit i is 1. The enable that counts is the register's value in
  the core domain at the edge where the fall is seen, as held before any write
  in that cycle: a write that clears or sets the bit in the same core cycle as
  the fall does not change the outcome for that fall. A disabled link never sets
  its ``LOCK_LOST`` bit, however often it locks and loses lock, so that a masked
  readout IC is not reported on every frame. ``LINK_LOCK`` still shows every
  link's lock status, enabled or not, so software can watch a masked IC recover.
  (Changed in release 1.1 as a metal-only change of the release 1.0 layouts, and
  in the base layers from release 1.2; release 1.0 set the bit for disabled
  links too.)
- A link reset sets ``LOCK_LOST`` for every link that was locked and is enabled;
  a disabled link's bit is not set.
- A core reset restores ``LINK_ENABLE`` to ``0xFFFF``, so after it a masked IC
  sets its ``LOCK_LOST`` bit again at its next lock fall, until software clears
  its enable bit again.
- A disabled link leaves the line in progress only at its next start marker. If
  software clears its enable bit while the link is in the release set of the
  line in progress, and the link then loses lock before that line ends, the line
  is abandoned and counted in ``ABANDON_COUNT``, and wrong tags of that link in
  that line still set its ``TAG_ERROR`` bit, but its ``LOCK_LOST`` bit stays 0.
  Software that masks a link should do so between frames, or read
  ``ABANDON_COUNT`` to see such a loss. In steady state a disabled link is in no
  release set, so it sets neither ``OVERFLOW`` nor ``TAG_ERROR``.

Raster reader and AXI4-Stream:

- The output FIFO is the two-entry output stage plus a four-entry store.
  ``m_axis_tlast`` and ``m_axis_tuser`` may change while ``m_axis_tvalid`` is low.
- Datapath registers have no reset: the pixel holding registers, the bank write
  registers, the read capture flops, the output store, the stage's data, and the
  held fields and read data of the register port.

Register port:

- The port takes ``reg_req`` whenever it sees it high while idle, not only when
  it rises. A request still high when the register domain leaves reset is
  therefore taken as a new request once the core domain's acknowledge has
  fallen, so an access already carried out before the reset is carried out
  again. ``reg_ack`` falls one register cycle after ``reg_req`` falls.
- ``reg_rdata`` is loaded at every access. After a write it shows the register's
  value from before the write.
- Only ``reg_wdata[15:0]`` is held, since no register has writable bits above
  bit 15.
- A core reset that arrives within about seven core cycles of a request makes
  the core domain carry out the access again after the reset. A later core reset
  lets the acknowledge already in the synchronizer through, so ``reg_ack`` can
  still rise in the first three register cycles of a core reset, with the data
  from before the reset.
- After a register reset, a new request waits until the core domain's
  acknowledge has fallen, whatever the length of the reset.

Scan and test
-------------

The block has full scan with muxed-D scan flops in eleven chains (``scan_in[10:0]``,
``scan_out[10:0]``), each inside one clock domain and none longer than 1,100
flops, none ending on a synchronizer's
first stage. Scan is stitched on the synthesized netlist, so both outline
revisions share it. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their
test enable on ``scan_en``. In ``test_mode`` the reset synchronizers and the core
reset's release flops are bypassed, and the SRAMs are deselected. Each SRAM port
is clocked through a gate of its own, which opens only for its accesses (see
*Floorplan and clocking*, SRAM port clocks). The RTL declares the scan ports and ties
``scan_out`` low until the chains are stitched.
