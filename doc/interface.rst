Interface specification
=======================

This chapter gives everything that is seen at the ports of ``roa``: the ports,
the link, register and AXI4-Stream protocols, the registers, and the outcome of
every pair of requests that can meet on one address or resource. The function
behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 100 MHz (10.000 ns)
   * - ``link_clk``
     - in
     - 1
     -
     - link word clock, 40 MHz (25.000 ns), one word per link per cycle
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 33.3 MHz (30.000 ns)
   * - ``core_rst_n``, ``link_rst_n``, ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - active-low reset of each clock domain
   * - ``link_data``
     - in
     - 256
     - ``link_clk``
     - link i on bits 16i+15:16i; bit 15 of a word is the earliest bit on the wire
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - four pixels, ``[15:0]`` the lowest column
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - beat accepted
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat (1,023) of a line
   * - ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - first beat of a frame (beat 0 of an SOF line)
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode; 1 bypasses the reset synchronizers and the core
       reset's release flops, and deselects the SRAMs
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - 1 shifts the scan chains and enables every clock gate
   * - ``scan_in``
     - in
     - 11
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     - chain's clock
     - scan chain outputs; 0 in the RTL, which has no chains

The clock frequencies are those of the 100 MHz grade (release 2.0). Release
1.3 is the 75 MHz grade, with the same ports at 13.333, 33.333 and 40 ns. The
three clocks are mutually asynchronous.

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. ``test_mode``
may change only while all three reset pins are asserted (section Test mode).
Scan test is described in section Scan shift and capture.

The outside delays of the ports are the same in nanoseconds at both grades,
because they are the delays of the logic outside the block. Each counts from the
clock edge at the block's port registers.

.. list-table:: Port timing in functional operation
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left to the block at the 100 MHz grade
   * - ``link_data``
     - ``link_clk``
     - input, at most 12.0 ns after the edge
     - 13.0 ns
   * - ``m_axis_tready``
     - ``core_clk``
     - input, at most 6.0 ns after the edge
     - 4.0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     - output, needed 6.7 ns before the next edge
     - 3.3 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input, at most 16.0 ns after the edge
     - 14.0 ns
   * - ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     - output, needed 16.0 ns before the next edge
     - 14.0 ns

Every input may change as early as the clock edge (a minimum delay of 0), and
the block takes each clock's setup uncertainty (3% of its period) from its own
share.

Links
-----

Each link carries the words of the link word format in the specification, one
per ``link_clk`` cycle, sampled on the rising edge. There is no valid signal:
every cycle carries a word. Words are ignored while the link domain or the core
domain is in reset, while the link is unlocked, and while it is disabled. Links
may be skewed against each other by up to ``DESKEW_DEPTH - 4`` words with no loss.

AXI4-Stream master
------------------

The port follows AXI4-Stream. A beat transfers on a rising edge of ``core_clk``
at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high, it and ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` stay unchanged until the beat transfers. ``m_axis_tvalid`` is low
during and after a reset of the core domain until a line is ready.

Every line has exactly 1,024 beats. Beat b of a line carries link ``b[9:6]``,
channels ``4*b[5:0]`` to ``4*b[5:0] + 3``, lowest channel in ``[15:0]``. Columns of a
link that is not in the line's release set are zero. Every frame that leaves
starts with a beat that has ``m_axis_tuser`` high.

With ``m_axis_tready`` high, a line leaves in 1,024 consecutive beats, and the
first beat transfers at most six core cycles after the last bank write of the
line (five in the block as built). At the ports, with the reader idle and
``m_axis_tready`` high, the first beat transfers at most two link cycles plus 15
core cycles, and the pointer crossing of up to 3.75 ns, after the link edge that
samples the last bit of the last payload word of the line's latest link. The
count runs through the aligner and the FIFO write (two link edges), the write
pointer's synchronizer, the sequencer's copy and pop, the subtractor and
crossbar stages to the last bank write, and the reader's five edges.

The port is driven from a two-entry output stage. Every output comes from a
register of the stage through one multiplexer, and ``m_axis_tready`` loads
exactly one flop, the stage's read pointer. The stage and the four-entry store
behind it take the six beats that can be in flight, so every core cycle in
which ``m_axis_tready`` is high carries a beat while a line is being sent. This
is the behaviour of release 1.3, whose output register the stage replaces. While ``m_axis_tready`` is low, at most one line waits in the other half;
a line that arrives while neither half is empty is dropped and counted.

Register port
-------------

The register port is a four-phase request and acknowledge handshake in
``reg_clk``.

1. The requester drives ``reg_we``, ``reg_addr`` and (for a write) ``reg_wdata``,
   and raises ``reg_req`` in the same cycle or later. It holds all of them
   unchanged while ``reg_req`` is high.
2. The block carries out the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` holds the value from the edge at which ``reg_ack``
   rises until ``reg_ack`` falls.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised in the cycle after
   the requester sees ``reg_ack`` low.

The block samples ``reg_req`` and the fields on the rising edge of ``reg_clk``,
and takes a request whenever it sees ``reg_req`` high while idle, not only when
it rises. A request still high when the register domain leaves reset is
therefore taken as a new request once the core domain's acknowledge has fallen,
so an access already carried out before the reset is carried out again.
An access takes about three register cycles and three core cycles each way
through the synchronizers. Its exact length is not specified.

The core domain reads and writes the register of an access on one core edge,
the same edge as in release 1.3. A read returns the value from before any write
on that edge, whether the write comes from the access itself or from the
hardware (see Requests that meet).

While the register domain is in reset, ``reg_ack`` is low and no request is
taken. While the core domain is in reset, a request waits and ``reg_ack`` stays
low.

Registers
---------

Addresses are register numbers, one 32-bit register each. Bits not listed read 0
and ignore writes. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x524F41nn``
     - ``"ROA"`` and ``DESKEW_DEPTH`` in bits 7:0
   * - ``0x01``
     - ``LINK_ENABLE``
     - RW
     - ``0x0000FFFF``
     - bit i enables link i; takes effect at link i's next start marker for the
       data path, and at once for the setting of ``LOCK_LOST`` bit i (release 1.1)
   * - ``0x02``
     - ``LINK_LOCK``
     - RO
     - 0
     - bit i is link i's synchronized lock status, whether the link is enabled
       or not
   * - ``0x03``
     - ``LOCK_LOST``
     - W1C
     - 0
     - bit i is set when link i's lock status falls while ``LINK_ENABLE`` bit i
       is 1 (the value before any write in that cycle); a disabled link never
       sets it (release 1.1)
   * - ``0x04``
     - ``OVERFLOW``
     - W1C
     - 0
     - bit i is set when link i's FIFO overflows
   * - ``0x05``
     - ``TAG_ERROR``
     - W1C
     - 0
     - bit i is set when a tag of link i is wrong in a line of the release set
   * - ``0x08``
     - ``LINE_COUNT``
     - RC
     - 0
     - lines sent (beats with ``m_axis_tlast`` that transferred)
   * - ``0x09``
     - ``FRAME_COUNT``
     - RC
     - 0
     - frames sent (beats with ``m_axis_tuser`` that transferred)
   * - ``0x0A``
     - ``OVERRUN_COUNT``
     - RC
     - 0
     - lines dropped because neither half was empty
   * - ``0x0B``
     - ``ABANDON_COUNT``
     - RC
     - 0
     - lines abandoned
   * - ``0x0C``
     - ``TAG_ERROR_COUNT``
     - RC
     - 0
     - channel positions at which any link of the set had a wrong tag
   * - ``0x10`` to ``0x1F``
     - ``OFFSET0`` to ``OFFSET15``
     - RW
     - 0
     - bits 15:0, signed offset added to link i's pixels; latched at position 0 of each line

Access types: RO is read-only. RW reads back what was written. W1C bits are
cleared by writing 1 and unchanged by writing 0. RC counters are 32 bits, wrap
from ``0xFFFFFFFF`` to 0, and are cleared by a write of any value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - W1C write and hardware set of the same bit in one core cycle
     - the bit is set (the set wins)
   * - counter write and hardware increment in one core cycle
     - the counter holds 1 (the clear and then the event)
   * - counter read and increment in one core cycle
     - the read returns the value before the increment
   * - ``LINK_ENABLE`` write in the middle of a line
     - the current line is unchanged; link i joins or leaves at its next start
       marker after the bit reaches the link domain (three link cycles). A start
       marker is judged on the third link edge after the edge that samples its
       last bit at ``link_data``, with the enable that has reached the link
       domain by then; a link enabled later joins at the following marker.
       A link that lags the others by more than its framing gap joins at the
       following marker too when the bit reaches it after the others' first
       words of its next line have reached their FIFOs (Write side)
   * - ``LINK_ENABLE`` write and a fall of link i's lock status in one core cycle
     - the value of ``LINK_ENABLE`` bit i before the write decides: if it was 1,
       ``LOCK_LOST`` bit i is set; if it was 0, it is not (release 1.1)
   * - ``LINK_ENABLE`` bit i cleared while link i is in the line in progress, and
       link i then loses lock in that line
     - the line is abandoned and counted in ``ABANDON_COUNT``; wrong tags of link
       i in that line still set ``TAG_ERROR`` bit i; ``LOCK_LOST`` bit i is not
       set, since the link is disabled (release 1.1). Mask links between frames,
       or read ``ABANDON_COUNT``
   * - ``OFFSETi`` write in the middle of a line
     - the current line keeps the old offset; the next line uses the new one if the
       write came before its position 0 was popped
   * - link locks after the release of a line
     - the link is not in that line; it joins at the next line. A link that
       locks in its own framing gap after the others' first words have been
       shown writes that line alone and overflows first (Write side)
   * - link loses lock in the middle of a line of its release set
     - the line is abandoned and counted; output resumes at the next SOF line
   * - line released while neither half is empty
     - the line is dropped and counted in ``OVERRUN_COUNT``; if it is an SOF line,
       the rest of its frame is dropped too
   * - write to a half and read of the other half
     - always on different halves; the order is free
   * - ``link_rst_n`` in the middle of a transfer
     - the line in progress is abandoned and counted; a line already full in a
       half is sent; output resumes at the next SOF line; ``LOCK_LOST`` is set
       for every link that was locked and is enabled, not for a disabled one
       (release 1.1)
   * - ``link_rst_n`` while a line is pending (its start markers have reached
       some links, and it is not released)
     - the line is lost without a count; if it had shown an SOF first word, the
       SOL lines after it are dropped up to the next SOF line, otherwise the
       frame goes on with its next line
   * - start markers of both kinds in one line
     - the line is never sent and never counted; the SOL lines after it are
       dropped up to the next SOF line
   * - ``core_rst_n`` in the middle of a transfer
     - ``m_axis_tvalid`` falls at once; the line being sent is lost; output resumes
       at the next SOF line; a register access whose acknowledge has not yet
       left the core domain is carried out again after the core domain leaves
       reset and then acknowledged; an acknowledge already in the synchronizer
       still reaches ``reg_ack``, in the first three register cycles of the reset;
       ``LINK_ENABLE`` returns to ``0xFFFF``, so a masked link sets its
       ``LOCK_LOST`` bit again at its next lock fall until software masks it again
   * - ``reg_rst_n`` in the middle of an access
     - ``reg_ack`` falls; an access that already reached the core domain is
       carried out with its own address and data, and is not acknowledged; the
       next request is taken once the core domain's acknowledge has fallen
   * - all three resets together
     - the block returns to its reset state; output resumes at the next SOF line
   * - ``test_mode`` changes while a reset pin is released
     - not defined; see section Test mode

Resets
------

Each reset pin is asserted asynchronously and must stay asserted for at least
200 ns with all three clocks running. At the 100 MHz grade that is 8 link
cycles, about 6.7 register cycles and 20 core cycles. The core domain leaves
reset one core edge after its reset synchronizer, through a release flop in
each of its regions, and every region leaves on the same edge. The effect of
each reset is given in the specification (Resets) and its outcome in the middle
of a transfer in Requests that meet.

Test mode
---------

``test_mode`` chooses, for each asynchronous reset inside the block, between the
reset pin and that pin's synchronizer. You may change it only while
``core_rst_n``, ``link_rst_n`` and ``reg_rst_n`` are all asserted. Both inputs of
every such choice are then in reset, so no reset inside the block moves and no
register is disturbed. Keep the three resets asserted for at least their minimum
lengths (section Resets) after the change, with the clocks
running, and release them as in functional mode.

A change of ``test_mode`` while any reset pin is released leaves the block in an
undefined state until all three resets have been asserted together for their
minimum lengths, for two reasons:

- The change reaches the asynchronous resets of the deskew FIFOs' registers,
  their synchronizers included, along two paths that act against each other.
  Depending on cell and wire delays, such a reset pin can see a pulse, which
  clears some registers and not others, for example one FIFO pointer and not the
  pointer it is compared with.
- A domain whose synchronizer still holds its reset, in the two clock edges
  after a release (three in the core domain, whose regions have a release flop
  after the synchronizer) or with a value that a scan pattern left in it, enters
  or leaves reset at the edge of ``test_mode`` instead of at an edge of its own
  clock.

Scan shift and capture
----------------------

With ``test_mode`` at 1 the tester loads and unloads the scan chains in shift
cycles and lets the logic respond in capture cycles between them. Both run at
25 MHz. Every cycle is 40 ns long, and a clock pin that pulses does so at the
same point of the cycle in both kinds, so shift and capture cycles can follow
each other in any order that the steps below allow.

.. list-table:: Pins in scan test
   :header-rows: 1

   * - Pin
     - Shift cycle
     - Capture cycle
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``core_clk``, ``link_clk``, ``reg_clk``
     - all three pulse together
     - one of them pulses; the other two stay low for the whole cycle
   * - ``core_rst_n``, ``link_rst_n``, ``reg_rst_n``
     - high
     - set by the pattern; each may be asserted or released
   * - ``link_data``, ``m_axis_tready``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``
     - not taken
     - set by the pattern and held past the pulse
   * - ``scan_in``
     - next bit of each chain
     - bit for the first shift edge after the capture cycles
   * - ``scan_out``
     - last flop of each chain, read before each shift edge
     - bit captured by the last flop of each chain, read before the next edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``reg_rdata``, ``reg_ack``
     - not read
     - read before the next edge

A pattern is applied in these steps:

1. Shift the pattern in with ``scan_en`` at 1 and the resets high, pulsing the
   three clock pins together once for each flop of the longest chain.
2. Lower ``scan_en`` in a cycle in which no clock pin pulses.
3. Run one or more capture cycles. In each, apply the functional inputs and the
   resets that the pattern needs, pulse one clock pin, and read the outputs.
   The order of the domains is free, and a domain may be pulsed in several
   cycles. To carry a value across a crossing between domains, pulse the
   sending domain in one cycle and the receiving domain in a later one.
4. Raise the resets, then raise ``scan_en`` in a cycle in which no clock pin
   pulses, and shift the response out while the next pattern shifts in.

``scan_en`` is constant in each timing mode, so its own paths to the scan flops
and clock gates are not timed. A cycle with no pulse gives it a whole period to
settle before the next edge.

In a capture cycle each reset pin reaches the reset and set pins of its domain
directly, because ``test_mode`` bypasses the synchronizers. ``core_rst_n`` and
``link_rst_n`` also reach both sides of every deskew FIFO. An asserted reset
clears those registers at once, without a clock. A release is timed like a
functional input against every clock that the reset reaches, so it holds for a
pulse of any clock pin at the end of the same cycle. Release every reset before
the next shift cycle.

The times within a cycle at which the tester may change the inputs and must read
the outputs are given in *Integration notes*, section Scan.
