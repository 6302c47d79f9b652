Verification
============

The block is verified against its specification by a self-checking top-level
testbench (``tb/roa_tb.sv``, module ``roa_tb``) and a reference model
(``tb/roa_model.sv``, package ``roa_model``). Both were written from the
specification and the interface specification alone, and the testbench sees
``roa`` only at its ports. Own simulations cover what the ports cannot
show: the line latency, measured at the SRAM pins, the clock edges on which
each side of a deskew FIFO enters and leaves reset, and the reset cases from a
random start state.

How the testbench checks
------------------------

The testbench gives each of the 16 links its own word schedule: framing words,
line packets of 1,026 words with random samples, a skew in words, a bit offset
of the serial stream and, where a run asks for it, an injected fault. It drives
``link_data`` on ``link_clk`` and hands the model the same words that the block
samples on the same edge.

The model runs one word aligner per link, bit for bit as the specification
describes it, and behind it the write side, the line sequencer and the CDS
subtractors. It writes every pixel into eight modelled banks with the write
mapping of the corner turn and reads each beat back with the read mapping, so
the two mappings are checked against each other. From the words it derives
which lines are released, with which links, which lines are dropped or
abandoned, the 1,024 beats of every line that must leave, and the value of
every register.

The model places each event at its nominal time. Where a shift of five link
cycles could change an outcome, for example a link locking next to a release,
an offset write next to a start marker, or a half emptying next to a
release, the model does not guess. It fails the run with "the scenario leaves
the outcome open", so that every run tests one outcome that the specification
fixes.

One such case is followed both ways instead. An enable write that reaches a
link next to its own start marker may or may not make the link take that line.
The model then keeps the link in the line as an open member, and its columns
must carry the link's pixels in every beat of the line or zeros in every beat.

A run fails on any of the following:

- a beat whose data differs from the model, TLAST on any beat but 1,023, or
  TUSER on any beat but beat 0 of an SOF line,
- a beat, or ``m_axis_tvalid`` high, when no complete line is due,
- a change of ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` or
  ``m_axis_tuser`` while a beat waits for ``m_axis_tready``,
- ``m_axis_tvalid`` high during a core reset, or ``reg_ack`` high during a
  register reset,
- ``reg_ack`` rising without a request, falling before the request falls, or
  rising more than three register cycles into a core reset, and
  ``reg_rdata`` changing while ``reg_ack`` is high after a read,
- a register value that the model does not allow, or an access that is not
  acknowledged within 400 register cycles,
- lines still due at the end of a run, or a run that does not end within 3 ms
  of simulated time (the watchdog).

A failure prints ``BENCH FAIL`` with the time, the expected and the seen value
through ``$error``. Verilator stops the run at the first ``$error`` or failed
assertion with exit status 1, so a failing run never reaches its last line. A
simulator that goes on after an error reaches it, and the last line then counts
every failure that the testbench knows of: its own checks, the model's and the
missed edges of the SRAM model's port monitor (``roa_port_monitor::missing_edges``).
With any failure it prints ``BENCH FAIL: N failures`` and ends through
``$fatal``, which gives exit status 1 also where ``$finish`` would give 0 (in
Verilator with ``+verilator+error+limit``). Only a run with no failure prints
``BENCH PASS``. A failed assertion inside the RTL is not seen by the testbench,
since it sees the block only at its ports. In Verilator it stops the run. A
simulator that goes on after it must be told to stop at the first error, or the
run can end ``BENCH PASS`` with exit status 1. ``tests/reset/run.sh`` therefore
judges a case by both. For example, ``tools/sim_four_state.sh`` with the
testbench's files, top ``roa_tb``, seed 1 and ``-DFUNCTIONAL +test=gaps +seed=2
+period_ns=13.333`` ends ``BENCH PASS`` with exit status 1 (commit 7bc4126, on
2026-12-26): the SRAM wrapper's two port assertions fail at time 0 in each of
the eight banks, on the unknown values before the first reset.

A register read may return the value before or after a hardware event that is
in flight, within twelve link cycles of the read. Outside such windows a read
must match the model exactly, and the model takes a value read at a quiet time
as the only one from then on.

SRAM port monitor
~~~~~~~~~~~~~~~~~

The testbench, its gate-level runs and the mutant runs simulate the SRAM macro
with an own model, ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, which
sign-off takes as the macro's model in place of the kit's. At its pins it
behaves as the kit's model does. Inputs are loaded at the rising edge of a port
clock, masked writes and reads act at the falling edge, read data follows 3 ns
later, and the data output is unknown from 1 ns after every rising edge. The
twelve runs of the testbench give the same output with either model.

The model also watches every port of every macro, with two rules:

- A rising edge with the select asserted must be followed by another rising
  edge of the same port clock within 1.5 core periods. The model does not see
  ``core_clk``, so it takes the period from ``+period_ns``, which sign-off adds
  to every run. The margin covers the frequency offsets of the testbench's
  clocks.
- Outside reset and test mode, a port clock must not rise unless the port was
  selected at that edge or at the one before. The testbench holds
  ``roa_port_monitor::gates_open`` high while ``core_rst_n`` is asserted or
  ``test_mode`` or ``scan_en`` is high, and the rule waits four core periods
  after it falls, for the core reset's synchronizer. Where no testbench drives
  the flag it stays high, and the rule is off.

Each miss prints a line that starts with ``port monitor:`` and names the macro,
the port and the time. The testbench counts both kinds in its last line. If any
was counted, the model also fails the exit status at the end of the run, so
that a run is caught even where the last line does not read the counts.

.. list-table::
   :header-rows: 1

   * - Variable of package ``roa_port_monitor``
     - Counts
   * - ``selected_edges``
     - rising port clock edges with the select asserted, over every port of
       every macro
   * - ``missing_edges``
     - selected edges with no further edge of that port within 1.5 core
       periods
   * - ``idle_edges``
     - port clock edges outside reset and test mode with no access at that
       edge or the one before

You run the self-test of the first rule with ``make bench-monitor-selftest``.
It builds the testbench with the model and without the RTL's assertions, as
the mutant runs are built, on a copy of the RTL in which ``write_trail_q`` is
removed from every write gate. The ``workload`` and ``gaps`` runs must fail
with missed edges on ``clk0`` alone, and the ``workload`` run of the unedited
RTL must pass with none. On 2026-12-26 the copy failed with 24,576 and 12,288
missed edges and ``BENCH FAIL``, and the unedited RTL ended ``BENCH PASS``
(``3 passed, 0 failed``). The second rule is shown failing by the mutant runs
of the SRAM read gates held open (see Surviving mutants).

The second rule was first written with an ``always @*`` in the testbench
driving ``gates_open`` and a process in the model woken by it (commit ecd5e7a).
Verilator dropped both in the builds of the bench check and of the mutants, so
the rule was inert there, and the seed 7 draw on that testbench still left the
two read gates held open. The coverage build kept them, and there the model
counted the first edges after every core reset, because its four periods
counted from a time that never moved: the release run started on commit
6c70579 failed its coverage check with ``workload: 32 SRAM port edges with no
access in their cycle or the one before`` and was stopped. Commits e1d1380 and
b020cd3 list the testbench's sensitivity and take the flag's last high time at
the port edges. The twelve runs then pass on the RTL in the bench and coverage
builds, and both read gate mutants fail (see Surviving mutants).

Not checked by the monitor: a selected edge within 1.5 core periods of the end
of a run, and a core period that changes by more than half during a run.

Running the testbench
---------------------

You run the twelve runs as the sign-off bench check::

    signoff run signoff/roa_a.toml --only design,bench

The runs are listed in the ``bench`` entry of ``design.json``. Sign-off takes
at most twelve runs, so the list runs ``lockloss`` and ``overrun`` only as the
first parts of ``lockloss_pauses`` and ``overrun_stall``, and ``tags`` only as
the first part of ``tags_testmode``. Five runs end with steps that keep the
run's name: ``skew`` runs ``leadsweep``, ``lagjoin`` and ``lagloss``, ``packet`` runs ``mixedkinds``,
``enable_masked`` runs ``enablesweep``, ``linkreset_masked`` runs
``linkpending`` and ``tags_testmode`` runs ``scanshift``. Each of these steps
starts from a power-up reset. Every part can still be run alone by hand, as
``+test=NAME``. To build one by hand, pass the RTL files of ``design.json``, the SRAM
model ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, whose port monitor
the testbench reads, and ``tb/models/sky130_fd_sc_hd__sdlclkp_1.v`` to
Verilator::

    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
      --top-module roa_tb tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
      tb/models/sky130_fd_sc_hd__sdlclkp_1.v RTL_FILES tb/roa_model.sv tb/roa_tb.sv
    obj_dir/Vroa_tb +test=skew +seed=3

The testbench's C++ takes long to compile with optimization: the build above
took 18 minutes on four threads, most of it in one file of the testbench. For
a quick check by hand, verilate with ``--cc --main --exe`` in place of
``--binary`` and build without optimization, which took 2 minutes; the runs then
take about four times as long::

    make -C obj_dir -f Vroa_tb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0

``+test=NAME`` selects a run, ``+seed=N`` its random data, ``+clocks=N`` its
clock set, and ``+verbose`` prints every release with its set of links.
``+period_ns`` sets the nominal core period. The nominal link and register
periods are 2.5 and 3 core periods (33.333 and 40 ns within 0.01%).

The three clocks are asynchronous in the testbench, as they are in the chip.
Each runs at its nominal period scaled by an offset of its own, and drifts
around it by 0.1% along a sine of 20,000 (core), 27,000 (link) and 34,000
(register) of its cycles. The link clock keeps its phase steps and its stops.
Without ``+clocks`` the ``workload`` run takes set 0 and every other run set
``1 + seed % 4``:

.. list-table:: Clock sets (offsets of the period)
   :header-rows: 1

   * - Set
     - ``core_clk``
     - ``link_clk``
     - ``reg_clk``
     - Link period in core periods
     - Register period in core periods
   * - 0
     - 0
     - 0
     - 0
     - 2.5
     - 3
   * - 1
     - +0.5%
     - -1%
     - -1%
     - 2.463
     - 2.955
   * - 2
     - -0.5%
     - +1%
     - +1%
     - 2.538
     - 3.045
   * - 3
     - +0.5%
     - +1%
     - -1%
     - 2.512
     - 2.955
   * - 4
     - -0.5%
     - -1%
     - +1%
     - 2.488
     - 3.045

The offsets take each ratio past its whole relation both ways, so the register
clock runs both faster and slower than a third of the core clock, and the link
clock both faster and slower than 2.5 core periods. At 1.5% the phase of the
register clock against the core clock moves by 0.045 core periods each
register cycle, and through every phase in 22 register cycles (0.9 us), so every
run sweeps all phases many times. Set 0 runs the nominal periods without drift.
The ``workload`` run uses it, so that sign-off sees every clock at its stated
period and the power figures keep their clocks, and its run keeps the name
``test=workload`` that the power settings give. The ``resets`` case for the
register port's held address sets the register clock to 2.955 core periods for
its own accesses, whatever the run's set.

Where a case needs a fixed relation between two clocks, it makes one by a
phase step of the link clock. The ``registers`` run's race search and the
``enable`` probes of ``registers_meeting`` move the link edge of each event to
0.35 core periods after a core edge before they place the access, and count
offsets in core edges between that link edge and the access's request edge. The
race search may move the link edge by one or two more core periods, so that a
register edge falls on every offset it asks for. A request edge closer than
0.05 ns to a core edge is never used.

Runs
----

Each run starts from a power-up reset of 300 ns, reads ``ID`` and takes
``DESKEW_DEPTH`` from its bits 7:0. Unless the table says otherwise, all links
are aligned and locked, ``m_axis_tready`` is high and offsets are random.
Citations name the section of the specification (S), the interface
specification (I) or a design review finding.

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - Run
     - Case
     - Checks
     - Covers
   * - ``workload``
     - Three frames of four lines, random bit offsets, every ``OFFSET``
       rewritten in the middle of line 5 (links 1, 5, 9 and 13 first), at the
       nominal clocks (set 0)
     - Every beat, TLAST and TUSER, ``LINE_COUNT`` 12, ``FRAME_COUNT`` 3, every
       register; every link keeps its old offset to the end of line 5;
       ``FIGURE line_cycles``, which must be 1,024 for every line; gives the
       activity for power
     - S Raster reader, CDS subtractor; I Requests that meet; requirement of
       1,024 cycles a line; O2
   * - ``gaps``
     - Two frames of three lines with ``m_axis_tready`` low for 1 to 8 cycles
       between runs of 1 to 12 high cycles
     - No beat lost or repeated, beats stable while waiting
     - I AXI4-Stream master; O2
   * - ``skew``
     - Eight lines at a skew of exactly ``DESKEW_DEPTH - 4`` words, each with
       two other links leading, the link clock moved by an eighth of its
       period before each line
     - No overflow, no abandon, every beat
     - S Deskew FIFO; I Links; L4, B5
   * -
     - Links 0 to 7 lead by ``DESKEW_DEPTH - 2`` words in an SOF line, then
       links 8 to 15 in the next frame
     - ``OVERFLOW`` shows exactly the leading links, the line is abandoned,
       the frame is dropped, the next frame is clean; W1C behaviour of
       ``OVERFLOW``
     - S Deskew FIFO, Release; L4
   * - ``leadsweep``
     - Link 2 leads the other fifteen links by ``DESKEW_DEPTH - 4`` words in
       eight SOF lines. Before each line the link clock is moved so that the
       other links' first words reach their FIFOs 0.004, 0.012, 0.03, 0.1,
       0.3, 0.5, 0.7 or 0.9 core periods after a core edge. The phases next
       to the edge give the longest round trip.
     - Every line whole, ``OVERFLOW`` 0, ``ABANDON_COUNT`` 0,
       ``LINE_COUNT`` and ``FRAME_COUNT`` 8
     - S Deskew FIFO, Round trip; I Links
   * - ``lockloss``
     - One link's bit offset slips in the middle of line 1
     - Line abandoned (``ABANDON_COUNT``), ``LOCK_LOST`` of that link,
       relock in the gap, the rest of the frame dropped, next frame clean;
       W1C behaviour of ``LOCK_LOST``
     - S Word aligner, Popping; I Requests that meet; L1, O3
   * -
     - Every link slips, each at its own position in one line
     - ``LOCK_LOST`` 0xFFFF, one abandon, every link relocks and joins the
       next frame
     - S Write side (flush); L1, R1
   * -
     - Link clock stopped for 3,000 core cycles in a line, then for 5,000
     - The first line completes, the second is abandoned by the 4,096-cycle
       pop timeout
     - S Popping; L1
   * - ``lockloss_pauses``
     - The ``lockloss`` run, then an SOF line in which link 14 trails the
       other links by two words and ``link_clk`` stops for 100 core cycles at
       14 payload words, ``DESKEW_DEPTH + 1`` words apart. Each stop leaves the
       FIFO of link 14 empty at another address while the other FIFOs hold
       words.
     - Every beat of the line and of the next one, no overflow, no abandon,
       ``LINE_COUNT`` 2
     - S Deskew FIFO, Popping; I Links
   * - ``packet``
     - A word added at position 301, one removed at 650, one added at 1,021
     - The model decides each outcome from the aligner's checks: the first
       two lose lock and are abandoned; the third completes with channel 255
       zero and a tag error
     - S Word aligner, CDS subtractor; L1
   * -
     - One link sends SOF in an SOL line; then sixteen SOF lines in which link
       0, 1, ... 15 in turn sends SOL
     - Each of these lines is popped and thrown away with the SOL lines after
       it, ``OVERFLOW`` 0, nothing counted, the next SOF line leaves
     - S Release
   * -
     - Words added on even and removed on odd links, eight links a line
     - Every link loses lock and flushes, each line abandoned, next frame
       clean
     - S Write side; L1
   * - ``mixedkinds``
     - In the middle of a frame one link sends SOF ahead of fifteen SOL links,
       which trail it by up to ``DESKEW_DEPTH - 5`` words, and an SOL line
       follows. Then SOF on link 4 and SOL on the other links in the first
       line of a frame, all aligned, and an SOL line.
     - Neither line leaves, nor the SOL line after it, and the next SOF line
       starts with TUSER; ``OVERFLOW``, ``ABANDON_COUNT`` and
       ``OVERRUN_COUNT`` 0, ``LINE_COUNT`` 4, ``FRAME_COUNT`` 3
     - S Release
   * -
     - One link sends SOF ``DESKEW_DEPTH + 6`` words ahead of fifteen SOL
       links in the middle of a frame, so that it overflows and flushes before
       their first words reach the FIFO heads, and an SOL line follows
     - The line and the SOL line after it are dropped, ``OVERFLOW`` shows the
       SOF link alone, nothing counted, the next SOF line leaves
     - S Release
   * - ``tags``
     - Channel bit of link 15's signal tag of channel 255; header bit of link
       3's reset tag of channel 0; reset/signal bit on link 9 and channel bit
       on link 7 in channel 100; both tags of link 0 channel 17
     - Lines complete, those pixels zero, every other pixel right,
       ``TAG_ERROR`` 0x8289, ``TAG_ERROR_COUNT`` 4 (one for channel 100);
       W1C and clear behaviour
     - S CDS subtractor; R2
   * -
     - Four lone bad tags on every link in one SOF line, at payload positions
       4c, 4c + 10, 4c + 20 and 4c + 30 (c random), each with a header bit or
       the reset/signal bit wrong
     - The aligner counts each as one bad check and keeps lock, so the line
       completes with four zero pixels on every link. ``TAG_ERROR`` 0xFFFF,
       ``TAG_ERROR_COUNT`` 4, ``LOCK_LOST`` 0, no abandon. The bad checks are
       five checks apart, so a count of bad checks that a good check fails to
       clear meets each of its four values at one of them.
     - S Word aligner; Detailed rules (aligner)
   * -
     - Links 0 to 7, then links 8 to 15 in the next line, see 18 random words
       in their gap, lose lock, relock on their last eight framing words and
       trail the line by 16 words. Their tags at positions ``DESKEW_DEPTH - 6``
       to ``DESKEW_DEPTH`` are bad.
     - The trailing links are not in the release set and store their own copy.
       The fourth bad check falls on the word after the one that fills the
       FIFO, and that word is not passed, so the flush is a lock loss and not
       an overflow: ``OVERFLOW`` 0, ``LOCK_LOST`` 0xFFFF, no abandon, each line
       leaves with zeros for the trailing links
     - S Word aligner, Write side; Detailed rules (aligner)
   * -
     - In test mode, in capture cycles. Every link loses lock on four bad tags
       of an SOF line, and the link clock pulses twice more, so that each write
       side starts its flush on the last link edge. A link reset is then
       asserted and released with no link edge. The links lock again and send
       an SOF line with a wrong channel number in the reset tag of channel 0,
       before the core clock pulses again.
     - Every write side comes out of the reset idle and takes the line:
       ``TAG_ERROR`` reads 0xFFFF in capture cycles after 40 core pulses. The
       run then leaves test mode through the reset sequence.
     - I Test mode, Scan shift and capture; S Write side
   * - ``tags_testmode``
     - The ``tags`` run, then test mode as a tester uses it. Test mode is
       entered by the sequence of the integration notes and every capture
       cycle pulses one clock pin, with ``scan_en`` at 0. The links lock on
       eight framing words and start a line, which 40 core pulses carry to
       the SRAM write side. A link reset is then asserted and released with
       no link edge in it. Then 600 capture cycles pulse the
       core, link and register clocks in turn with random inputs. Test mode
       is left through the reset sequence, and two frames of two lines
       follow.
     - ``LINK_LOCK`` 0xFFFF after the framing words, 0 after the short link
       reset and 0xFFFF after eight more, each read in capture cycles; no
       SRAM port selected while ``test_mode`` is high (the SRAM model's
       ``roa_port_monitor::selected_edges`` unchanged); ``m_axis_tvalid`` low
       in every capture cycle; after the exit every beat, ``LINE_COUNT`` 4,
       ``FRAME_COUNT`` 2, every register
     - I Test mode, Scan shift and capture; integration notes Test mode and
       Scan capture
   * - ``scanshift``
     - Test mode entered as above, then two patterns of 1,100 shift cycles
       (the longest chain) with all three clock pins pulsed, ``scan_en`` at 1
       and random bits on ``scan_in``, each followed by capture cycles that
       start a line and pulse the core and register clocks. The links send
       framing words during the first pattern and random words during the
       second. Test mode is left through the reset sequence, and a frame of
       two lines follows.
     - No assertion of the RTL fires in test mode; after the exit every beat,
       ``LINE_COUNT`` 2, ``FRAME_COUNT`` 1, every register
     - I Scan shift and capture, Test mode
   * - ``overrun``
     - ``m_axis_tready`` low so that SOL line 2 arrives with both halves in
       use, then again so that SOF line 4 does
     - Line 2 dropped alone; line 4 and the rest of its frame dropped, the
       next frame starts with TUSER; ``OVERRUN_COUNT`` 2, ``LINE_COUNT`` 5,
       ``FRAME_COUNT`` 2
     - S Ping-pong halves; I Requests that meet; L2
   * - ``overrun_stall``
     - The ``overrun`` run, then an SOF line held by ``m_axis_tready`` low
       until the next line is full. The first line then leaves with
       ``m_axis_tready`` high, and from beat 1,012 on high for one cycle in
       four, so that the reader issues the line's last read with its last
       credit and starts the next line with none.
     - Both lines and a third leave whole and in order, beats stable while
       waiting, no overrun, ``LINE_COUNT`` 3
     - S Raster reader, Ping-pong halves; I AXI4-Stream master; O2
   * - ``enable``
     - Links start sending at different times: 0 to 7 at once, 8 to 11 in
       line 0, 12, 13 and 15 in line 1; link 14 starts eight framing words
       before a line in which it trails by 16 words
     - Lines 0 to 3 leave with zeros for the links outside their release set;
       link 14 locks after line 3 is released, stores its own copy, overflows
       (``OVERFLOW`` bit 14) and joins the next frame with all 16 links
     - S Write side, Release; I Requests that meet; O1, R1
   * -
     - ``LINK_ENABLE`` cleared for link 5 in line 4, for links 0 and 15 in
       line 5, all set again in line 6
     - Each change takes effect at the next line, the current line unchanged
     - I Requests that meet; O1
   * -
     - Link 6 trails the last line of a frame by 16 words and sees 18 random
       words in its gap, so it loses lock before the release and relocks on
       its last eight framing words after it
     - The line leaves with zeros for link 6, ``LOCK_LOST`` and ``OVERFLOW``
       bit 6 are set, no line is abandoned, the next frame leaves with all 16
       links
     - I Requests that meet; R1
   * - ``linkreset``
     - Link reset in line 1 while line 0 waits full (``m_axis_tready`` low)
     - Line 0 is still sent, line 1 abandoned, ``LINK_LOCK`` 0 during the
       reset, ``LOCK_LOST`` 0xFFFF, relock in a gap, next frame clean
     - S Resets; I Requests that meet; O3
   * -
     - Link reset of 30 link cycles from the end of line 5 into line 6
     - Line 5 abandoned, line 6 missed, the links relock before line 7
     - S Resets
   * -
     - Link resets released half a link cycle after the edge five and six
       words before an SOF line, all links at bit offset 0
     - The aligners count framing words from the third link edge after the
       release, so no link takes the first line and every link takes the
       second; a word sampled during the reset never counts
     - S Resets, Word aligner
   * - ``resets``
     - Core reset (200 ns) while line 0 leaves and line 1 fills, 5 ns after
       the request edge of a write to ``OFFSET3``
     - ``m_axis_tvalid`` low during the reset and until the next SOF line; the
       write is carried out after the reset; registers at reset values
     - S Resets; I Requests that meet
   * -
     - Link reset alone (200 ns) in line 4; register reset alone (200 ns)
       during a write to ``OFFSET7``; all three together in line 9
     - A register access in the first cycle after each reset; an interrupted
       write is carried out with its own address and data or not at all, while
       the requester's outputs change at once to a write of ``LINK_ENABLE``;
       output resumes at the next SOF line
     - S Resets; I Requests that meet; L5
   * -
     - A register reset, then a core reset, starting in each register cycle of
       one write and of one read (the measured length of an access plus two)
     - Each access is carried out or not, never corrupted; the next access is
       taken and right
     - I Register port; L5
   * -
     - A write whose request edge is followed by the next register edge
       before the third core edge, with the register clock at 2.955 core
       periods; a register reset between the request's two synchronizer
       edges, twice
     - The write is carried out at its own address or not at all, and
       ``LINK_ENABLE``, which the requester's outputs show during the reset,
       keeps its value
     - S Resets; I Register port; L5
   * -
     - Test mode entered with all three resets asserted, the resets released
       in a capture cycle. The core reset is then asserted and released in
       capture cycles 4, 3, 2, 1 and 0 core pulses before a read of ``ID``,
       which runs with the register and core clocks pulsed in turn. Test mode
       is left through the reset sequence.
     - Every read takes the same number of pulse pairs, since the core domain
       leaves reset at the release; ``ID`` read right; registers at their
       reset values afterwards
     - I Test mode, Scan shift and capture; S Resets
   * - ``resetsweep``
     - Link resets in four lines at link cycles 300 to 303 of a line, then core
       resets in four lines at link cycles 604 to 607, each at 0.1, 0.35, 0.6
       or 0.85 of a link period after the edge
     - Each line is abandoned (link) or lost (core), the line before it leaves
       whole, the next SOF line leaves clean
     - S Resets
   * - ``registers``
     - Reset values of every register and of twelve unlisted addresses
       before any link locks; writes of all ones to RO, W1C and unlisted
       addresses; RW patterns on ``LINK_ENABLE`` and every ``OFFSET``
     - Reset values, access types, unlisted bits read 0; offsets 0x7FFF,
       0x8000, 0xFFFF and 1 drive the clamps
     - I Registers
   * -
     - ``OFFSET5`` and ``LINK_ENABLE`` written in the middle of a line
     - The current line keeps the old values, the next uses the new ones
     - I Requests that meet
   * -
     - W1C write of ``TAG_ERROR`` and clear of ``TAG_ERROR_COUNT`` against a
       tag error, swept over the offset between the access and the error
     - At every offset a read and a write agree on when the update lands:
       a read that misses it must go with a write that keeps it (the set wins,
       the counter holds 1)
     - I Requests that meet
   * - ``enable_masked``
     - Release 1.1 only. The ``enable`` run, then a masked link loses lock
       in a line, in a gap beside an enabled neighbor that loses lock too, and
       in a line again, where it is enabled while unlocked
     - ``LOCK_LOST`` shows the neighbor alone, ``LINK_LOCK`` follows both
       links, nothing is abandoned, the link joins the next frame
     - I Registers; E4
   * -
     - A link masked at position 300 of a line of its release set, with a
       wrong reset tag at channel 110, loses lock at position 600
     - ``ABANDON_COUNT`` 1, ``TAG_ERROR`` of that link, ``LOCK_LOST`` 0
     - I Requests that meet; E3
   * - ``enablesweep``
     - ``LINK_ENABLE`` 0xFBFF, link 10 leading the last link by six words. In
       eleven lines bit 10 is set, with its request edge on the register edge
       nearest to an offset from the link edge that drives link 10's start
       marker (200 ns before it to 300 ns after it, 50 ns apart), and cleared
       400 ns after that link edge.
     - Each line leaves, with link 10 or with zeros in its columns;
       ``OVERFLOW`` 0 in every line, ``ABANDON_COUNT`` 0; link 10 joins the
       line after the last set
     - I Requests that meet; S Write side
   * - ``linkreset_masked``
     - Release 1.1 only. The ``linkreset`` run, then a link reset in a line
       with one link masked, and one between lines with every link enabled
     - ``LOCK_LOST`` of every link but the masked one, then 0xFFFF
     - I Requests that meet; E4
   * - ``linkpending``
     - Link 15 trails the other links by ``DESKEW_DEPTH - 4`` words in an SOL
       line, then in an SOF line. A link reset of 200 ns starts nine and a
       half link cycles after the other links' first payload word, before
       link 15's, while the release waits for link 15. Then a link reset
       50 link cycles before an SOL line.
     - The pending SOL line is lost and the next SOL line leaves; the pending
       SOF line is lost with the SOL line after it; the reset between lines
       loses nothing; ``ABANDON_COUNT`` 0, ``OVERFLOW`` 0, ``LINE_COUNT`` 4,
       ``FRAME_COUNT`` 2
     - S Resets, Release; I Requests that meet
   * - ``resets_masked``
     - Release 1.1 only. The ``resets`` run, then a masked link loses lock,
       a core reset follows, and the link loses lock again
     - ``LOCK_LOST`` 0 before the reset, ``LINK_ENABLE`` 0xFFFF after it,
       the bit set by the second fall
     - I Requests that meet; E4
   * - ``registers_meeting``
     - Release 1.1 only. The ``registers`` run, then one link loses lock on
       framing words once per access. Reads narrow the core cycle in which a
       fall sets ``LOCK_LOST``, and a clear of the bit keeps it in that cycle
       and removes it one cycle later. ``LINK_ENABLE`` is then cleared and set
       one cycle before, in and one cycle after that cycle
     - The enable before the write decides: a clear in the cycle of the fall
       still sets the bit, a set in it does not
     - I Requests that meet; E4

The ``registers`` run finds the race without reaching inside the block. It
first narrows, with reads, the offset at which a read first sees the update,
then repeats a read and a write at that offset and the one before. Each event's
link edge is moved to one phase of the core clock, and the offset is counted in
core edges from that link edge to the request edge, so the same offset gives
the same landing edge under any clock set, and the check holds if the read and
the write of an access reach the register file on the same core edge. The
``LINK_ENABLE`` probes of ``registers_meeting`` place their lock falls the same
way.

Own simulations
---------------

``tests/latency/run.sh`` builds its own bench with Verilator. It sends four
lines on aligned links with ``m_axis_tready`` high, watches ``csb0`` and
``web0`` of every bank on each rising edge of ``core_clk``, and counts the core
edges after the last bank write up to the edge at which the line's first beat
transfers. It prints ``FIGURE line_latency N`` and fails above 6.

``tests/fifo_reset/run.sh`` (``make fifo-resets``) builds its own bench in
Verilator, which watches the reset of each side of every deskew FIFO: the
``core_rst_n`` port of the read side and the ``link_rst_n`` port of the write
side of ``g_link[i].u_fifo``. It runs 32 link resets, 8 core resets, 8 of both
and 8 in which one overlaps the other, each asserted and released at another
phase of the core clock, with framing words on every link. A read side's reset
may change only within 1 ns after a core edge, or as the ``core_rst_n`` pin
asserts. A write side's reset may change only within 1 ns after a link edge, or
as either pin asserts. The bench prints the link edges from the release of each
link reset to the release of the write sides (``FIGURE
write_side_release_link_edges``, least and most) and to the lock of link 0
(``FIGURE lock_link_edges``), and ends with ``FIFO RESET PASS`` or ``FIFO RESET
FAIL``. It reaches inside the block, which the testbench must not, since
sign-off also runs the testbench on the netlists.

``tests/reset/run.sh`` runs ``resets``, ``resetsweep`` and ``linkreset`` of the
testbench from three random start states of the block's own flip-flops. The
script lives in ``tests/`` but calls the simulator through the one-line wrapper
``tools/sim_random_start.sh``. A case passes when the simulator exits 0 and
the last ``BENCH`` line is ``BENCH PASS``; the script ends with ``N passed, N
failed``.

The testbench also runs in Verilator from a random start with
``+verilator+rand+reset+2 +verilator+seed+N``. The checks of the ports during
a reset start with the first reset after power-up, because a flip-flop that
starts in its reset state sees no reset edge and clears only at its first
clock edge.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM port is clocked through its own gate in its access cycles, in the
cycle after each of them, and throughout a core reset. The macro loads the
select at the rising edge of a port clock and drives the wordline of that row
from the inverted clock, so a port clock that stops after an access would leave
the row on until the port's next access (design review P1). The kit's Verilog
model acts only on edges and cannot show this, so two checks cover it.

The wrapper ``roa_sram_512x32`` holds an assertion that every selected port
edge is followed by another edge of that port clock in the next core cycle. It
is on in every simulation of the RTL, the testbench included. Its flops are
reset with the core, so it does not judge the edges during a core reset.

``tests/sram_clock/run.sh`` (``make sram-clock``) runs its own bench in four
states with that assertion on. A monitor on the pins ``clk0``, ``csb0``,
``addr0``, ``clk1``, ``csb1`` and ``addr1`` of every macro follows, for each
port, the row (``addr[8:2]``) stored at the port's last rising edge if the port
was selected there, and takes it as on until the port's next rising edge.
Before its first clean edge a port may hold any row. At every falling edge of
``core_clk`` the monitor fails when a port had no edge in the cycle while its
row is on, or when both ports of a macro may have the same row on.

Each case starts from power-up, with all three resets asserted for 200 ns and
the clocks running. The links are aligned, ``m_axis_tready`` is high, and every
line that must leave is checked beat by beat. Each case must also reach
address 255 of every bank on port 0 with no read since power-up or since half 0
last drained, the number of times given below.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Case
     - Sequence
     - Also checked
   * - ``powerup``
     - SOF line 0 writes half 0 before any read, then an SOL line follows
     - both lines leave whole; address 255 reached once
   * - ``abandon``
     - SOF line 0 fills half 0, which drains with every bank reading address
       255 last. SOL line 1 is abandoned when link 5 sends four wrong tags from
       word 700, SOL lines 2 and 3 are dropped, and SOF line 4 writes half 0.
     - lines 0, 4 and 5 leave whole; ``ABANDON_COUNT`` 1; address 255 reached
       twice
   * - ``reset``
     - A core reset starts 1 ns after the edge of the last reads of half 0,
       before the ports' next edge. SOF line 3 then writes half 0. A second
       core reset comes 40 cycles after line 3 has drained, and SOF line 6
       writes half 0.
     - line 0 is cut by the reset, lines 3 and 6 leave whole; address 255
       reached three times

``tests/sram_clock/selftest.sh`` (``make sram-clock-selftest``) runs the same
cases on copies of the RTL in which sed has removed one term of the gate
enables, and fails unless the checks named below catch each copy.

.. list-table::
   :header-rows: 1

   * - Copy
     - Term removed
     - Caught by
   * - ``no_trailing_cycle``
     - ``write_trail_q`` and ``read_trail_q``
     - the monitor and the assertion in every case; in ``abandon`` the read
       port, stopped on row 63, meets line 4's writes
   * - ``no_write_trailing_cycle``
     - ``write_trail_q``
     - the monitor and the assertion in every case
   * - ``gates_shut_in_reset``
     - ``!rst_n``
     - the monitor alone: every port is still unknown after the power-up
       reset, and in ``reset`` the read ports of the last reads stay on row 63
       until line 3 writes it

On 2026-12-26 ``make sram-clock`` passed all three cases (``3 passed, 0
failed``, 2 s). No port clock stopped with a row on, no two ports met on one
row, and the assertion never failed. Each port had 15 edges during the
power-up reset. ``make sram-clock-selftest`` passed its three copies. Both run
in ``make ci``.

On the same day the testbench, coverage and mutants were run on this RTL::

    signoff run signoff/roa_a.toml --only lock,design,bench,coverage,mutants \
      -j 4 --out build/signoff/function_a12

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - lines covered
     - 575 of 575 (100%)
   * - branches covered
     - 246 of 246 (100%)
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 18 of 20 (90%)

One mutant of that draw falls in the new gating (see Surviving mutants). Not
run: ``make sram-clock`` in Verilator, revision B's configuration, a
gate-level simulation of the gated ports, ``test_mode`` and ``scan_en`` through
the gates, and any simulation of the macro's own circuit. The monitor models
the wordline from the behaviour described above, at the macro's pins.

Readings of the specification
-----------------------------

Where the specification leaves a case open, the model follows the reading
below, or refuses the case as open and no run uses it. The rules of the
repaired RTL (arming between lines, the first pop with the release, start
markers of both kinds and the link reset through a synchronizer) are the
specification's, and the readings give how the model applies them.

- A link whose enable is set in the middle of a line joins at its own next
  start marker, so it is in the next line's release set.
- A lead of ``DESKEW_DEPTH - 4`` words loses nothing. A lead of
  ``DESKEW_DEPTH - 3`` words may overflow the leading FIFO or not, depending on
  the phase of the clocks, so the model refuses it. A lead of
  ``DESKEW_DEPTH - 2`` or ``DESKEW_DEPTH - 1`` words overflows the leading FIFO
  after the release, and the line is abandoned. A link that leads by
  ``DESKEW_DEPTH`` words or more has overflowed before the release and is left
  out of the line.
- A line whose candidates show first words of both kinds is popped and thrown
  away without a count, and the SOL lines after it are dropped up to the next
  SOF line. A first word counts even when its link has flushed since.
- SOL lines dropped because an SOF line before them was dropped do not count in
  ``OVERRUN_COUNT``. The overrun run keeps a half empty when they arrive.
- Whether a dropped line that is abandoned counts in ``ABANDON_COUNT``, and
  whether tags of a dropped line set ``TAG_ERROR``, is left open.
- A link reset between lines loses nothing. A link reset while a line is
  pending (some candidates show its first word and the release waits for
  others) loses that line without a count. If a candidate showed an SOF first
  word, the SOL lines after it are dropped up to the next SOF line, and
  otherwise the frame goes on with its next line. The model refuses a link
  reset within 1.5 link cycles of a first word reaching a FIFO head, or of a
  release.
- A link reset sets ``LOCK_LOST`` for every link that was locked and is
  enabled (in release 1.0, for every link that was locked).
- ``reg_ack`` may still rise in the first three register cycles of a core
  reset, for an access carried out before the reset whose acknowledge was in
  the synchronizer.
- The pop timeout is reached by stopping ``link_clk`` in the middle of a line.
- The trailing links of the ``enable`` run trail by 16 words, not 12, so that
  each locks at least five link cycles after the release whatever the
  pipeline depth of the aligner.
- A link is a candidate while it writes a line, or while it is locked,
  enabled, idle, and either between lines or past the middle of a line as its
  own words show: while its aligner is in the gap between packets, from the
  last payload word of a line to the next first payload word, and once its
  aligner has passed 512 payload words of a line. A flush takes it out until it
  is between lines or past the middle again. A write side leaves a reset
  unarmed, and the model leaves its arming open next to the end of the reset
  (five link cycles either side of a core reset's, one of a link reset's),
  refusing a release that such a link could hold back.
- When a member of a line loses lock within it, the line is abandoned, and no
  other member within the tolerated skew overflows, however far it leads.
  Their ``OVERFLOW`` bits must stay 0.
- A flush ends at most 13 link cycles after it starts, plus one core cycle for
  each word that the read side discards. The model adds its margin of five
  link cycles and takes the FIFO as full, so a flush may end up to
  ``18 + 0.4 * DESKEW_DEPTH`` link cycles after it starts. A start marker in
  the first 10 link cycles of a flush is not taken, and one between those
  bounds is refused as open.
- A link that became active two link cycles before the first word of any
  member of a line is in that line's release set. Its active flag and the
  first words cross into the core domain through synchronizers of the same
  depth, so the flag is seen first. A link that becomes active only by taking
  its own line crosses with that line's first word, so it is in the release
  set exactly when its first word is no later than the other members'.
- An enable change that reaches a link next to its own start marker may or may
  not make the link take the line. The model follows the line with the link as
  an open member, as long as its first word is not the last of the line.
- A reset is left on the second edge of the domain's clock after its release
  (none in ``test_mode``), and the aligner counts framing words from the word
  sampled on the next edge. After a link reset the write sides leave reset on
  the fifth or sixth link edge after the release and the aligners lock on the
  seventh (``make fifo-resets``), so the first line that a link takes after the
  reset is still set by its lock.

Results
-------

Repairs of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Five faults were found in the RTL of release 2.0 (commit f3d4395). The RTL of
commit 07e44e8 repairs them, commit 659abf4 moves the hold of the FIFO read
sides for a link reset into a flop of its own, and commit b117b08 lets a write
side leave reset unarmed. Each fault has a case that fails
on release 2.0's RTL and passes on the repaired RTL, and the model follows the
repaired rules (see Readings of the specification). The failures below come
from the testbench of commit a40e8e3 built by hand in Verilator 5.046 on the RTL
of release 2.0, each case run alone as ``+test=NAME +seed=N +period_ns=10`` with
the seed of its run in ``design.json``. Verilator stops at the first error.

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Fault
     - Case
     - Release 2.0: first failure
     - Repaired RTL
   * - The first pop of a line came one core edge after the release, so a lead
       of ``DESKEW_DEPTH - 4`` words could overflow
     - ``leadsweep``
     - 82.8 us: ``line 0 beat 0 (link 0, channels 0..3): expected
       0x3e8700006a352931, seen 0x36352239574126c1``. The lines at 0.004 and
       0.012 core periods overflow link 2 and are lost, and the next line
       leaves in their place.
     - pass, 8 lines whole
   * - A link armed after its own start marker held the line's release
     - ``enablesweep``
     - 188.4 us: ``OVERFLOW reads 0x00007aef, expected 0x00000000``, in the
       line whose enable set came 99 ns after link 10's marker
     - pass; the first six lines leave with link 10, the last five without
   * - Start markers of both kinds: the line was released once the other
       kind had flushed, or the SOL lines after it left without TUSER
     - ``mixedkinds``
     - 120.9 us: ``OVERFLOW reads 0x00002e28, expected 0x00000000``
       (``ABANDON_COUNT`` reads 1 after it). In the simulator, which goes on,
       the aligned case then fails at 201.2 us: ``TVALID high with no line
       due``.
     - pass
   * - A link reset reached the FIFO read sides asynchronously, and a pending
       SOF line did not drop its frame
     - ``make fifo-resets``, ``linkpending``
     - ``FIFO RESET FAIL: 528 changes off their clock``, the first at
       4,936 ns, where the read side of each link enters reset 1.094 ns after
       a core edge. ``linkpending``, 137.9 us: ``TVALID high with no line
       due``, the SOL line after the pending SOF line.
     - pass
   * - Functional assertions fired in scan shift
     - ``scanshift``
     - 1,017 ns, in the first shift cycle: the register file's counter
       assertion (``roa_regs.sv`` line 271)
     - pass

The runs of ``design.json`` that hold these cases fail in the same places on
release 2.0's RTL (``skew`` at 530.8 us, ``packet`` at 320.1 us,
``enable_masked`` at 901.3 us, ``linkreset_masked`` at 698.9 us and
``tags_testmode`` at 515.3 us). ``packet`` fails before its new step, in the
older case of a line of both kinds, whose next SOL line must now be dropped.
The other seven runs pass on both RTLs.

The bench check of both revisions was run on commit a40e8e3, which holds the
repaired RTL of commit b117b08::

    signoff run signoff/roa_a.toml --only lock,design,bench -j 2 --out build/bench_a
    signoff run signoff/roa_b.toml --only lock,design,bench -j 2 --out build/bench_b

Both ended ``PASS  bench  17 of 17 items passed`` with ``bench_line_cycles``
1,024, and every clock at its stated period in some run. The runs took 45.5 s
(A) and 46.2 s (B) together (``rtl_simulation_s``) while other jobs shared the
machine, over the 40 s that sign-off aims at, which it noted. The added cases
raise the simulated time of the twelve runs from 6.04 ms (testbench of release
2.0 on its RTL) to 7.36 ms at ``+period_ns=10``, both summed from runs in the
simulator. The build took most of each check's 41 minutes. Verilator builds
every case into one function of the main process, and the added cases grow that
function from 15.4 to 17.9 MB of C++. The testbench of release 2.0, built the
same way on the same machine at the time, took 29.5 minutes.

.. list-table:: Bench check of the repaired RTL, commit a40e8e3
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Run
     - Simulated
     - Wall, A
     - Wall, B
     - Outcome
   * - ``+test=workload``
     - 333 us
     - 2.1 s
     - 2.0 s
     - pass; 12 lines sent, ``FIGURE line_cycles 1024``
   * - ``+test=gaps +seed=2``
     - 187 us
     - 1.2 s
     - 1.2 s
     - pass; 6 sent
   * - ``+test=skew +seed=3``
     - 676 us
     - 4.7 s
     - 4.2 s
     - pass; 19 sent, 2 dropped, 2 abandoned
   * - ``+test=lockloss_pauses +seed=4``
     - 572 us
     - 3.2 s
     - 3.1 s
     - pass; 10 sent, 3 dropped, 3 abandoned
   * - ``+test=packet +seed=5``
     - 1,318 us
     - 8.1 s
     - 7.7 s
     - pass; 17 sent, 26 dropped, 4 abandoned
   * - ``+test=tags_testmode +seed=6``
     - 683 us
     - 3.6 s
     - 4.1 s
     - pass; 17 sent
   * - ``+test=overrun_stall +seed=7``
     - 363 us
     - 2.2 s
     - 2.7 s
     - pass; 8 sent, 4 dropped, 2 overruns
   * - ``+test=enable_masked +seed=8``
     - 1,095 us
     - 7.7 s
     - 7.1 s
     - pass; 37 sent, 1 dropped, 1 abandoned
   * - ``+test=linkreset_masked +seed=9``
     - 769 us
     - 4.8 s
     - 5.6 s
     - pass; 17 sent, 2 dropped, 3 abandoned
   * - ``+test=resets_masked +seed=10``
     - 563 us
     - 3.3 s
     - 3.4 s
     - pass; 11 sent, 1 dropped, 1 abandoned
   * - ``+test=resetsweep +seed=11``
     - 433 us
     - 2.4 s
     - 2.5 s
     - pass; 8 sent, 4 abandoned
   * - ``+test=registers_meeting +seed=12``
     - 370 us
     - 2.0 s
     - 2.5 s
     - pass; 9 sent

The twelve runs of ``design.json`` also passed in every clock set (``+clocks=0``
to ``4``), 60 runs in the simulator on commit a40e8e3. The coverage check of the
same commit (``signoff run signoff/roa_a.toml --only coverage -j 2 --out
build/coverage_a``) passed with 727 of 727 lines and 260 of 260 branches of the
repaired RTL (100%). The mutant check was not run.

``make fifo-resets`` passed on the repaired RTL (commits 07e44e8, 659abf4 and
b117b08 alike), with no reset change off its clock, in 2,304 read side and 1,920
write side changes on commit a40e8e3. The write sides leave a link reset on the fifth or sixth link edge
after ``link_rst_n`` rises (``FIGURE write_side_release_link_edges 5 6``),
against the second on release 2.0's RTL, and the aligners lock on the seventh in
both (``FIGURE lock_link_edges 7 7``). So the write sides are out of reset
before a link can take a line, the first line that a link takes after a link
reset is the same as in release 2.0, and the model holds the write sides for
three link cycles after the release. ``make resets`` passed all nine cases on
commit a40e8e3 (``9 passed, 0 failed``).

The leads were measured on the repaired RTL with a copy of ``leadsweep`` built
by hand in the simulator, which took 23 phases (0.004 to 0.99 core periods after
a core edge) and the lead from a plusarg, with seed 3. In each of the five clock
sets link 2 overflowed in none of the 23 lines at a lead of ``DESKEW_DEPTH - 4``
words, and in every line at ``DESKEW_DEPTH - 3`` words (115 of 115 lines, on
commit 07e44e8 and again on 659abf4), where each line was released with link 2
and abandoned. At ``DESKEW_DEPTH - 2`` and ``DESKEW_DEPTH - 1`` words (clock
sets 1, 4 and 0) every line was released with link 2 and abandoned, and at
``DESKEW_DEPTH`` words every line left without link 2, as the model predicts.
The simulation has no wire or synchronizer delay, so the phase never decides the
outcome at ``DESKEW_DEPTH - 3`` there, and the model refuses that lead as open.
The same copy on release 2.0's RTL lost lines at a lead of ``DESKEW_DEPTH - 4``
words in clock set 1 (the 4 phases from 0.004 to 0.05 core periods) and set 4
(0.004 and 0.012), where the link period is less than 2.5 core periods, and none
in sets 0, 2 and 3.

A case built by hand on the RTL of commits 07e44e8 and 659abf4 lost a line after
a core reset. The write sides left a core reset as between lines, so a link
whose first payload word passed while its write side was still in reset was
armed for that line without a first word. With link 0 leading the other links by
9 words and the core reset released 25 ns before link 0's first word, link 0
became a candidate, the release waited for it, link 3 overflowed 594 ns after
the release of the reset, and the line was lost. Commit b117b08 mends it: a
write side leaves reset unarmed and arms once its aligner shows the gap between
packets or a last word passes. The model refuses start markers this close to the
end of a core reset, so no run of the testbench meets the case. ``make
fifo-resets`` holds the cause instead: it releases four core resets within a
line of packets and fails on every link edge at which a write side is armed
while its aligner is inside a line that the side does not write. With the write
side of commit 07e44e8 it failed on 42,496 such edges; with that of commit
b117b08 it passes. Run again on commit b117b08, the hand-built case released the
line without link 0 (links 0xFFFE) 278 ns after the reset's release, with no
overflow, and link 0 armed in the gap before the next line.

Repair of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 armed a write side only between lines, so a link that lagged the
others by more than its framing gap, and was enabled, ended a flush or left a
core reset within a line, armed as its own last word passed, after the others'
first words of the next line had been shown. That line left without it, the
link wrote it alone and overflowed, and the same followed at every line. Commit
cb0754d lets a write side arm past the middle of its line as well.

The case ``lagjoin`` holds it. Link 6 lags the other fifteen by
``DESKEW_DEPTH - 4`` words, every link sends exactly eight framing words
between lines, and four lines make a frame. ``LINK_ENABLE`` is written
``0xFFBF`` in line 0 and ``0xFFFF`` when link 6's payload word 500 of line 2 is
at its pins. Four bad tags then make link 6 lose lock in the middle of lines 7
and 15, a core reset of 200 ns is released at word 478 of line 11, and before
line 16 four noise words take the place of the first four framing words of
link 6's gap, so that it finds lock on the gap's last framing word. Below a
depth of 18 the gap before line 8 carries the same noise, because a lock on
the fourth framing word lies within the model's margin of the release there.
The case checks the links that each line carries, from its columns, and the
status registers. Link 6 must be in line 3 and every later line, except the
lines that its lock losses abandon (7 and 15) and the lines whose first words
were shown before it found lock again (8 and 16), which it writes alone with
its ``OVERFLOW`` bit set. The line that the core reset cuts (11) does not
leave.

``make lag-join`` runs the case in four states at depths 14, 16 and 24, and
the ``skew`` run of the bench check runs it at the design's depth of 14. At 16
and 24, on the RTL of release 2.1 (commit d9b8af3) with this testbench, the
case failed at line 3 (``line 3 left with links 0xffbf, expected 0xffff``, and
``BENCH FAIL`` with 1,866 and 1,984 failures). At 14 the lag of 10 words is
only two words over the gap, release 2.1 armed link 6 about one link cycle
before the others' first words, and the case passed on both RTLs. On commit
cb0754d, with the testbench of commit 60fc584, it passes at all three depths
and in 15 more runs with other seeds and clock sets. Depths 10 and 12 are
not run, since the relock falls within the model's margin even on the gap's
last word.

Lock loss of a lagging link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a member of a line loses lock, the pops stop with its last word, and a
link that leads it by ``DESKEW_DEPTH - 4`` words has one free entry left. The
case ``lagloss`` checks that the abandon comes in time for those links (the
specification, Round trip). Link 6 lags the other fifteen by
``DESKEW_DEPTH - 4`` words, every link sends exactly eight framing words
between lines, and two lines make a frame. Four wrong tag headers make link 6
lose lock on word ``1022 - DESKEW_DEPTH`` of SOL line 3, where the other links
are at word 1018, and on word 306 of SOL line 5. Below a depth of 18 noise
takes the place of the first four framing words of link 6's gap before lines
4 and 6, as in ``lagjoin``, so that its relock falls outside the model's margin.
The case checks that ``OVERFLOW`` stays 0 for the other fifteen links, that
``ABANDON_COUNT`` rises by one at each loss, that lines 4 and 6 leave with the
fifteen links and link 6 as the model decides (it relocks after their first
words are shown, so it writes those lines alone and sets its own ``OVERFLOW``
bit), and that lines 0 to 2 and 7 leave whole.

``make lag-loss`` runs the case in four states at depths 14, 16 and 24, each in
clock sets 1 to 4, and the ``skew`` run of the bench check runs it at the
design's depth of 14. A loss in the middle of a line is the harder one: with a
link period shorter than 2.5 core periods (clock sets 1 and 4) a discard one
core cycle late already overflows the leading links, which is why the target
runs every clock set. On the RTL of release 2.2 every run of the target fails,
and ``lagjoin`` fails at every depth, both on ``OVERFLOW`` of the leading
links. The run record of release 2.3 has the runs and their results.

Asynchronous clocks and test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench check of both revisions was run on 2026-12-26 on the testbench of
commit 9dd6ab9. Sign-off's configurations did not yet name the SRAM model
``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, which holds the port
monitor, so the run read copies of ``signoff/roa_a.toml`` and
``signoff/roa_b.toml`` whose ``[[macro]]`` entry adds that file as its
``model`` and which are otherwise the same::

    signoff run build/h1/roa_a.toml --only lock,design,bench --out build/h1/bench_a2
    signoff run build/h1/roa_b.toml --only lock,design,bench --out build/h1/bench_b2

All twelve runs passed on both, and sign-off saw each clock at its stated
period in some run (13.33, 33.33 and 40.0 ns in ``workload``, besides 13.27 to
13.4, 33.0 to 33.67 and 39.61 to 40.4 ns in the others). The runs took 25.9 s
(A) and 25.1 s (B) together (``rtl_simulation_s``), with both checks running at
once, against 13.3 s for the list of commit 227da3c under Release 1.2 below.
That list simulated 6.3 ms and this one 7.7 ms, and the same simulated time now
takes about 1.6 times as long, which the clock generators' per-cycle
arithmetic may explain (not measured apart).
``bench_line_cycles`` is 1,024.

The coverage check ran on the testbench of commit 7bc4126, which differs only
in that the ``workload`` run named its clock set itself::

    signoff run build/h1/roa_a.toml --only coverage -j 4 --out build/h1/coverage

It passed with 582 of 582 lines and 247 of 247 branches (100%).

.. list-table:: Runs of the bench check, revision A
   :header-rows: 1
   :widths: 28 8 12 10 42

   * - Run
     - Clock set
     - Simulated
     - Wall time
     - Outcome
   * - ``+test=workload``
     - 0
     - 444 us
     - 1.8 s
     - pass; 12 lines sent, ``FIGURE line_cycles 1024``
   * - ``+test=gaps +seed=2``
     - 3
     - 248 us
     - 0.7 s
     - pass; 6 sent
   * - ``+test=skew +seed=3``
     - 4
     - 597 us
     - 1.9 s
     - pass; 11 sent, 2 dropped, 2 abandoned
   * - ``+test=lockloss_pauses +seed=4``
     - 1
     - 763 us
     - 2.5 s
     - pass; 10 sent, 3 dropped, 3 abandoned
   * - ``+test=packet +seed=5``
     - 2
     - 1,275 us
     - 3.8 s
     - pass; 12 sent, 2 dropped, 4 abandoned
   * - ``+test=tags_testmode +seed=6``
     - 3
     - 372 us
     - 1.4 s
     - pass; 8 sent, no SRAM port selected in test mode
   * - ``+test=overrun_stall +seed=7``
     - 4
     - 483 us
     - 2.0 s
     - pass; 8 sent, 4 dropped, 2 overruns
   * - ``+test=enable_masked +seed=8``
     - 1
     - 984 us
     - 3.7 s
     - pass; 24 sent, 1 dropped, 1 abandoned
   * - ``+test=linkreset_masked +seed=9``
     - 2
     - 747 us
     - 2.8 s
     - pass; 13 sent, 1 dropped, 3 abandoned
   * - ``+test=resets_masked +seed=10``
     - 3
     - 746 us
     - 2.6 s
     - pass; 11 sent, 1 dropped, 1 abandoned; 6 pulse pairs at every
       distance of the bypass sweep
   * - ``+test=resetsweep +seed=11``
     - 4
     - 577 us
     - 1.2 s
     - pass; 8 sent, 4 abandoned
   * - ``+test=registers_meeting +seed=12``
     - 1
     - 493 us
     - 1.6 s
     - pass; 9 sent, reads and writes race on offsets 8 and 9 of the tag
       error, 9 and 10 of its count

All twelve runs of ``design.json`` were also run in every clock set by hand,
through ``tools/sim_random_start.sh`` with start state 9, 60 runs in all, each
as ``+test=NAME +seed=N +clocks=K +period_ns=13.333``. All 60 passed. The race
search of ``registers_meeting`` found the same offsets in every set: a read
first sees the tag error at offset 9 and its count at offset 10, and at 8 and
9 a write keeps what a read misses.

The cases were seen to fail on copies of the RTL with one change each, through
the same script from start state 1, while the unedited RTL passed:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Copy of the RTL
     - Run
     - Outcome
   * - ``u_core_reset_sync`` given ``!test_mode``
     - ``resets_masked``
     - ``a read 0 core pulses after the core reset takes 8 pulse pairs, not
       6`` (7 after 1 pulse, 6 after 2 to 4); also in Verilator 5.046
   * - ``addr_q`` of ``u_reg_port`` loaded on every register edge
     - ``resets_masked``
     - ``LINK_ENABLE reads 0x00000f00, expected 0x0000ffff``; also in
       Verilator 5.046
   * - the SRAM selects without their ``test_mode`` term
     - ``tags_testmode``
     - ``32 SRAM port edges selected in test mode``
   * - ``write_trail_q`` taken out of every write gate's enable, run without
       assertions as sign-off runs its mutants
     - ``workload``
     - ``BENCH FAIL: 24576 failures``, the port monitor's missed edges, exit
       status 1
   * - ``state_q`` of every aligner without reset
     - all twelve
     - pass
   * - ``meta_q`` of every FIFO's enable synchronizer without reset
     - all twelve
     - pass

Release 1.2
~~~~~~~~~~~

The figures of this subsection come from one sign-off run of commit 227da3c on
2026-12-26::

    signoff run signoff/roa_a.toml --only lock,design,bench,coverage,mutants \
      -j 3 --out build/bench_cases/function_a

The table gives each run as ``design.json`` lists it, built there by Verilator
5.046 and run on one thread with ``+period_ns=13.333``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Run
     - Simulated
     - Wall time
     - Outcome
   * - ``+test=workload``
     - 444 us
     - 0.7 s
     - pass; 12 lines sent, ``FIGURE line_cycles 1024``
   * - ``+test=gaps +seed=2``
     - 246 us
     - 0.6 s
     - pass; 6 lines sent
   * - ``+test=skew +seed=3``
     - 602 us
     - 1.6 s
     - pass; 11 sent, 2 abandoned by overflow, 2 dropped
   * - ``+test=lockloss_pauses +seed=4``
     - 767 us
     - 1.8 s
     - pass; 10 sent, 3 abandoned, 3 dropped
   * - ``+test=packet +seed=5``
     - 1,262 us
     - 2.3 s
     - pass; 12 sent, 4 abandoned, 2 dropped, 17 lines never released
   * - ``+test=tags +seed=6``
     - 171 us
     - 0.5 s
     - pass; 4 sent
   * - ``+test=overrun_stall +seed=7``
     - 487 us
     - 1.2 s
     - pass; 8 sent, 4 dropped, 2 overruns
   * - ``+test=enable +seed=8``
     - 445 us
     - 0.9 s
     - pass; 12 sent
   * - ``+test=linkreset +seed=9``
     - 468 us
     - 0.7 s
     - pass; 7 sent, 2 abandoned, 1 dropped
   * - ``+test=resets +seed=10``
     - 493 us
     - 0.8 s
     - pass; 6 sent, 1 abandoned, 1 dropped
   * - ``+test=resetsweep +seed=11``
     - 582 us
     - 1.2 s
     - pass; 8 sent, 4 abandoned, 4 lost in core resets
   * - ``+test=registers +seed=12``
     - 351 us
     - 0.8 s
     - pass; 7 sent, reads and writes race on offsets 5 and 6 of the tag
       error, 6 and 7 of its count

In that run the twelve runs took 13.3 s together (``rtl_simulation_s``), and
the bench check passed with ``bench_line_cycles`` 1,024. Its coverage and
mutant checks passed as follows, against the earlier runs ``build/mut/cov`` and
``build/mut/run2`` of the list without ``lockloss_pauses`` and
``overrun_stall``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier list
     - Current list
   * - lines covered
     - 546 of 548 (99.6%)
     - 548 of 548 (100%)
   * - branches covered
     - 238 of 239 (99.6%)
     - 239 of 239 (100%)
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The branch that the earlier list missed is the raster reader's start while it
holds no credit. ``overrun_stall`` reaches it. A copy of the RTL with that
branch emptied, built by hand from the same commit, fails ``overrun_stall`` at
beat 0 of the line that waited full, while ``overrun`` and ``gaps`` still
pass. The mutant that the current list catches in addition is the read-lap
compare of link 14's FIFO, caught by ``lockloss_pauses``. The survivors are
discussed under Surviving mutants.

``tests/latency/run.sh`` prints ``FIGURE line_latency 5`` for every line,
against the limit of 6.

From random starts, the twelve runs of ``design.json`` all pass in Verilator
with ``+verilator+rand+reset+2`` and ``+verilator+seed+`` 77, 154, 231 and 308,
48 runs in all, built as under Running the testbench from commit 227da3c on
2026-12-26. ``make resets`` (``tests/reset/run.sh``) passed all nine cases on
the same commit and day, ending ``9 passed, 0 failed`` after 8 s. Each case
gave the same outcome from all three start states:

.. list-table:: Reset cases from random start states (``make resets``, commit 227da3c)
   :header-rows: 1

   * - Run
     - Simulated
     - Outcome from starts 1, 2 and 3
   * - ``resets``
     - 493 us
     - pass; 6 sent, 1 dropped, 1 abandoned
   * - ``resetsweep``
     - 582 us
     - pass; 8 sent, 4 abandoned
   * - ``linkreset``
     - 468 us
     - pass; 7 sent, 1 dropped, 2 abandoned

The FIFO pointer assertions, which had stopped these runs inside the power-up
reset, are held off while their FIFO side is in reset since the RTL freeze
(commit 085a821).

Surviving mutants
-----------------

Release 2.1's RTL was drawn once, in revision A's sign-off of its release run
on commit 7e48fa8 (run record *Release 2.1*): the testbench caught 24 of 30
mutants of the standard draw and 17 of 20 in control logic, against bars of 26
(85%) and 14, so the mutant check failed and stands in the pending list. The
nine survivors are listed below. Two are new with the RTL of release 2.1 and
get tests next, and the others survived release 2.0's draw as well. None of
the reasons below was checked by a run of the mutant unless the row says so.

.. list-table:: Survivors of release 2.1's draw
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Reason
   * - 0: ``test_mode`` stuck at 0 in ``link_ok_q | test_mode``, the write
       sides' reset
     - New. ``test_mode`` is 0 in functional operation, so the mutant differs
       only in test mode, where ``link_ok_q``, loaded by scan, would then hold
       the write sides in reset. The testbench's capture cycles write link
       words only after a link reset, which returns ``link_ok_q`` to 1 at the
       first link edge. A test must shift 0 into ``link_ok_q`` and then write a
       line in capture cycles without a link reset.
   * - 1: ``g_link[11].u_fifo.u_enable_sync.meta_q`` never reset
     - Open as in release 1.3: it changes only whether a start marker in the
       first two link cycles after the write side leaves reset is taken, which
       the specification leaves open.
   * - 2: ``u_regs.carry_q[0]`` stuck at 0 into the upper half of counter 0
     - The testbench never counts a lower half past 65,535, so the carry into an
       upper half never rises in a bench run. ``make unit-regs`` counts across
       the wrap and is expected to stop on this mutant; it was not run on it.
   * - 10: ``test_mode`` select of ``u_core_reset_sync`` inverted
     - The bypass stuck on in functional mode, carried from release 1.3 (seed 7
       mutant 3): no run of this testbench releases the core reset in
       functional mode at a phase that shows the two edges of the synchronizer.
   * - 24: ``g_link[15].u_cds.base_low_taken_q`` inverted
     - The upper half of the CDS base is then loaded on every cycle but the
       right one. Its inputs stay unchanged from the cycle after the reset
       sample is taken until the signal sample comes two pops later, so every
       extra load writes the value that the right one would.
   * - 25: the write side's ``idle_next`` without its flush wait term
     - New. The write side then shows itself idle in the last phase of a flush,
       after the read side's acknowledge, so a link that is between lines is
       armed up to about three link cycles before its flush ends. The
       sequencer's candidate rule takes the flush request, which is already low
       then, so the link joins the candidates early only when its next start
       marker falls in those cycles. A test needs a flush that ends as the
       link's next line starts.
   * - 94: ``u_reg_port.start`` stuck at 1 in the load of ``addr_q``
     - The held address then follows ``reg_addr`` on every register edge. The
       testbench holds ``reg_addr`` through each handshake, as the interface
       requires, so the held value never differs.
   * - 104: CDS ``position[1:0] == 3`` stuck at 1 in ``signal_taken_q``
     - The sum and pixel registers of link 11 then load after every pop. The
       crossbar takes the pixel only with the sequencer's set, after the fourth
       word, when the last load is the right one.
   * - 108: ``g_link[10].u_aligner.state_q`` never reset
     - Argued unobservable in full in release 1.3 (below), unchanged.

Release 2.0's draw left seven survivors (26 of 30, 17 of 20), the seven rows
above that are not new.

The mutant draw of ``signoff run signoff/roa_a.toml --only mutants --out
build/mut/run1`` left six survivors, and later draws the last two below. The
table gives the outcome of each with the present testbench. One
(``g_link[11].u_fifo.u_enable_sync.meta_q``) is still open, and one is argued
unobservable in full. The copies of the RTL named below are listed under
Results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - ``u_core_reset_sync``, ``test_mode`` select inverted
     - Caught by the ``resets`` run's bypass sweep in capture cycles. With
       the synchronizer in test mode the core domain stays in reset for two
       more core pulses, so a read started 0 and 1 core pulses after the
       release takes 8 and 7 pulse pairs instead of 6
       (``BENCH FAIL ... a read 0 core pulses after the core reset takes 8
       pulse pairs, not 6``). The unedited RTL takes 6 at every distance.
   * - ``g_link[15].u_aligner.current_q`` never reset
     - Caught by the ``linkreset`` run: the word sampled on the synchronizer's
       last edge counts, link 15 locks one word early and sends the first line
       alone.
   * - ``g_link[14].u_fifo`` read lap turning one address early
     - Caught by the ``lockloss_pauses`` run. The read pointer shows the wrong
       lap only while it rests on the last address (13), so a run reaches the
       mutant only when the reader waits there, empty, which needs the writes
       of link 14 to stop on address 13. A whole line moves the pointers by
       1,024 words, two addresses at a depth of 14, a lock loss stops on a tag
       position (an even count), a link or core reset returns both pointers to
       0, and the overflows of the ``skew`` run stop on addresses 2 and 8. The
       run stops ``link_clk`` instead, once at each address, with link 14 two
       words behind the other links. At address 13 the mutant reads the empty
       FIFO as holding words, the sequencer pops a stale entry together with
       the other links' words, and neither that line nor the next one leaves
       (``2 lines still due``).
   * - ``g_link[10].u_aligner.state_q`` never reset
     - Not observable under any stimulus. The packet state is read only
       where the lock flag is 1: the lock loss (``lose_lock``) and the bad
       word count act only in the locked branch, and ``word_valid`` is
       gated by the flag. Every reset clears the lock flag and the framing
       word count, and while the flag is 0 each link edge loads the idle
       state. The flag can rise no earlier than the fifth link edge after
       a release, so the state is idle for at least four edges before it is
       read. This holds for a reset of any length, with or without link
       edges in it. The interface allows both in capture cycles, where a
       pattern may assert and release a reset in one 40 ns cycle with no
       link pulse (in functional mode the clocks must run and a reset lasts
       at least 200 ns). The ``tags_testmode`` run applies that reset while
       the aligners are in a line, and a copy of the RTL with the state's
       reset removed from every aligner passes all twelve runs.
   * - ``g_link[11].u_fifo.u_enable_sync.meta_q`` never reset
     - Moves the enable's arrival at the write side one link cycle earlier
       after a reset of that side, so a start marker can be taken one link
       cycle sooner. After a link reset the aligner is unlocked and needs at
       least five more link edges to pass a word, so nothing changes. After a
       core reset the aligner stays locked, and a start marker in the first
       link cycles after the write side leaves reset is taken one cycle
       sooner. In functional mode that cycle sits behind the asynchronous
       crossing of the core reset into the link domain, which the
       specification leaves open, and the model refuses start markers this
       close to a core reset. In capture cycles the crossing is bypassed and
       the cycle is exact, but the specification fixes no outcome for a
       start marker in the first two link cycles after the write side leaves
       reset. It says that the enable reaches the write side through a
       synchronizer in the link domain (Write side) and that the write side
       then waits for the next start marker (Resets), not what that
       synchronizer holds in reset. The RTL ignores such a marker and the
       mutant takes it, and both follow the specification, so no check of
       the testbench can tell them apart. This mutant stays open until the
       specification fixes the outcome. A copy of the RTL without that reset in every FIFO passes all
       twelve runs.
   * - ``g_bank[7]``: ``write_trail_q`` held at 0 in the write gate's enable
     - Caught by the testbench through the SRAM model's port monitor. The
       SRAM's model writes only on edges, so a missing trailing edge changes
       no data, and sign-off simulates its mutants without assertions, but the
       monitor counts every selected port edge that no other edge of its port
       follows within 1.5 core periods, and the testbench's last line counts
       those. The ``workload`` run on a copy with the term removed from every
       bank, without assertions, ends ``BENCH FAIL: 24576 failures`` with exit
       status 1. The wrapper's assertion and ``make sram-clock`` catch it as
       before. Drawn in the run ``function_a12`` of release 1.2 (see SRAM port
       clocks).
   * - ``u_reg_port`` loads the held address on every edge
     - Caught by the ``resets`` run. With the register clock at 2.955 core
       periods a register edge can follow the request edge before the third
       core edge, on which the core domain carries out the access. A register
       reset between the request's two synchronizer edges changes the
       requester's outputs to a write of ``LINK_ENABLE``, the mutant loads
       that address on the next register edge, and the write lands in
       ``LINK_ENABLE`` (``LINK_ENABLE reads 0x00000f00, expected
       0x0000ffff``). The unedited RTL writes ``OFFSET8`` with its own data.

A second draw of the same size, ``signoff run signoff/roa_a.toml --only
mutants --seed 7 -j 4 --out build/mut13/seed7``, run on the testbench of
release 1.2 on 2026-12-26, left twelve survivors (4 of 30 over all modules, 8
of 20 in control logic). Each run named below was repeated on the mutant bench
of that draw, rebuilt with the new testbench, as ``+test=NAME +seed=N
+period_ns=13.333 +signoff_mutant=NUMBER``. The four mutants argued as not
observable pass all twelve runs of ``design.json`` there. Mutants 12 and 96 of
that draw hold an SRAM read gate open; their outcome, and that of the whole
draw on the final testbench, follow the table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - 0: ``g_link[8].u_aligner.lose_lock`` with the bad-count compare stuck at
       1, so that the first bad check unlocks
     - Caught by the ``tags_testmode`` run. Link 8 loses lock on the first of
       its lone bad tags, the line is abandoned, and the run fails
       with ``2 lines still due``.
   * - 95: ``g_link[10].u_aligner``, a good check no longer clears the count of
       bad checks
     - Caught by the ``tags_testmode`` run. The count then rises on every
       check, good or bad, and wraps. Of the four lone bad tags, five checks
       apart, one meets it at 3, so link 10 loses lock and the run fails with
       ``2 lines still due``.
   * - 20 and 92: ``word_valid_q`` of ``g_link[2].u_aligner`` and
       ``g_link[7].u_aligner`` no longer held low on the word that breaks lock
     - Caught by the ``tags_testmode`` run. The mutant passes the word on which
       the fourth bad check falls. For a link of the release set that word is a
       tag, which completes no channel, and the flush abandons the line either
       way. The trailing links of the second ``tags`` row break lock on the
       word after their FIFO is full, so the mutant writes into a full FIFO and
       flushes with the overflow cause: ``OVERFLOW reads 0x00000004`` (link 2)
       and ``0x00000080`` (link 7), expected 0.
   * - 104: ``g_link[8].u_cds.offset_q`` loaded in every cycle except at the
       pop of position 0
     - Caught by the ``workload`` run. The offset follows the register, so the
       rewrite of ``OFFSET8`` in the middle of line 5 reaches that line: line 5
       beat 536 (link 8, channels 96 to 99) differs from the model.
   * - 103: ``g_link[5].u_fifo.flush_stop_q`` never reset
     - Caught by the ``tags_testmode`` run, in the test-mode row of ``tags``:
       ``TAG_ERROR reads 0x0000ffdf, expected 0x0000ffff``. The flop loads
       ``start_flush`` on every link edge, and that signal is 0 in reset, since
       ``writing_q`` and the enable synchronizer are reset. In functional mode
       the write side's reset comes through a reset synchronizer in the link
       clock and holds for at least two link edges, so the flop is cleared in
       every reset. In test mode the pins reach the write side directly, and a
       capture cycle can assert and release a reset with no link edge. The
       mutant then keeps a flush start from the edge before the reset and
       raises a flush request on the next link edge. The request waits for the
       core domain, and meanwhile link 5 drops the next line.
   * - 91: ``g_link[10].u_aligner.frame_start_q`` loaded from start markers
       while unlocked
     - Not observable. ``frame_start_q`` is read only as the word type of
       payload position 0, which leaves the aligner only in the packet state.
       The aligner enters that state only from idle, on a start marker seen
       while locked, and the same edge loads ``frame_start_q`` from that marker
       in the RTL and in the mutant. A value loaded while unlocked is therefore
       always replaced before it is read. The ``linkreset_masked`` run releases
       link resets five and six words before an SOF line, so that every
       aligner, link 10 included, sees a start marker unlocked. All twelve runs
       pass.
   * - 98: ``g_link[15].u_cds.tag_error_q`` loaded in every cycle instead of
       after the signal sample
     - Not observable. ``tag_error`` is used only in the register file, as
       ``pixel_valid & tag_error``. ``pixel_valid_q`` is high exactly in the
       cycle after an edge at which ``signal_ready_q`` is high, and at that
       edge the mutant loads the same value, ``!tags_good_q``, as the RTL. The
       ``tags`` case sets tag errors on link 15 in two lines, and all twelve
       runs pass.
   * - 101: ``g_link[8].u_cds.base_q`` loaded at every pop instead of at the
       pop of position 4c + 2
     - Not observable. ``base_q`` is read only at the edge after the pop of
       position 4c + 3. The pops of a link carry positions 0 to 1,023 in order,
       so the last load before that read is the pop of 4c + 3 itself. There the
       mutant loads ``offset_q - sample_q`` with ``sample_q`` still holding the
       reset sample of 4c + 1 (it takes the signal sample on the same edge) and
       ``offset_q`` unchanged since position 0, which is the value that the RTL
       loaded at 4c + 2. All twelve runs pass.
   * - 11: test enable of the clock gate of ``g_link[15].u_fifo.g_entry[9]``
       tied to 0
     - Not observable at the ports after the exit sequence. The RTL has no scan
       chains, so ``scan_en`` high only opens every clock gate: each FIFO entry
       loads the link's current word on every link edge, and the SRAM port
       clocks run with the SRAMs deselected. The mutant leaves entry 9 of link
       15 closed. The exit sequence asserts all three resets, which sets every
       FIFO pointer to zero, and an entry is read only after the synchronized
       write pointer has passed it, so every entry is written through its own
       enable before it is read. In test mode ``scan_en`` is high only in shift
       cycles, in which no output is read, and the state left by a shift is set
       by the chains of the netlist, which the RTL lacks. The RTL therefore has
       no specified response to compare in test mode. A run built by hand (not
       in ``design.json``) entered test mode under reset, held ``scan_en`` high
       for 40 link cycles while the links sent a line, read six registers
       unchecked, left test mode and sent three lines: it ended ``BENCH PASS``
       on the RTL and on the mutant, and the unchecked reads were equal
       (``TAG_ERROR`` 0xFFFF, ``TAG_ERROR_COUNT`` 11 in both, from the entries
       that the open gates overwrote). A gate whose test enable is tied low
       would stop the shift through the entry's flops in the netlist, which the
       scan shift check would see. That was not run, since the mutant exists in
       the RTL only.

The same draw on the release 1.3 testbench, ``signoff run signoff/roa_a.toml
--only mutants --seed 7 -j 3 --out build/mut13/seed7_fix2`` on commit b020cd3
(2026-12-27), caught 28 of 30 over all modules and 17 of 20 in control logic.
Mutants 12 and 96, which hold the read gate of bank 6 and of bank 0 open, are
caught by the SRAM model's second rule in every run (``workload``: ``BENCH
FAIL: 27122 failures``, port edges with no access). Its survivors are the four
argued above (11, 91, 98, 101) and one miss:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - 3: ``u_core_reset_sync`` with ``test_mode`` stuck at 1 in its output
       select, so that the core reset bypasses the synchronizer in functional
       mode as well
     - Not caught, a miss of this testbench. In test mode the mutant acts as
       the RTL. In functional mode the core domain leaves reset at the release
       of ``core_rst_n`` instead of two core edges later. The release 1.2
       testbench caught it with a sweep of the reset release over three core
       phases in functional mode, counting the register cycles to the
       acknowledge of a read raised during the reset. The release 1.3 sweep
       runs in capture cycles with ``test_mode`` high, which catches the
       inverted select of the standard draw but not this one, and no run
       now times the release in functional mode. The draw on the release 1.2
       testbench (``build/mut13/seed7``) caught it. A check of the functional
       release, for example the acknowledge of a read raised during the reset
       at a fixed clock set, is the next step.

What is not checked
-------------------

The counters are not run up to their wrap from 0xFFFFFFFF, which takes 2^32
events. ``scan_en`` is raised only in the shift cycles of the ``scanshift``
step. The RTL has no scan chains to shift, so in the RTL those cycles open every
clock gate and clock the functional logic, and the random ``scan_in`` bits
reach the flops only in a netlist with its chains. No output is checked in
test mode after a shift. The testbench changes ``test_mode`` only
while all three resets are asserted. The pulse that a change with a reset
released can give the FIFO resets depends on the netlist's delays, and no run
simulates it, in the testbench or elsewhere, since a simulation without delays
cannot show it. In test mode the testbench checks the core reset's bypass, the
lock of the links, the SRAM selects and ``m_axis_tvalid``, but not the data
that capture cycles leave in the block's flops. The start of a line in the
first link cycles after a core reset is not checked (see Surviving mutants).
The bench runs the RTL's own ``DESKEW_DEPTH``, since it overrides no parameter.
The exact length of a register access is not checked, since the interface
specification leaves it open.

A write whose acknowledge rises in the first register cycles of a core reset
was carried out before the reset, which then clears the register. The model
takes such a write as carried out after the reset, so no run places a core
reset there on purpose. The ``resets`` case with ``OFFSET3`` used to assert the
reset on the register edge one cycle after the request, where this outcome and
the other met in one time step, and a run of ``resets_masked`` in clock set 3
met the first one (``OFFSET3 reads 0x00000000, expected 0x00000123``). Its reset now comes 5 ns after the request edge, before the core domain
can carry out the write.

The frequency offsets weaken no check. The cases that need a fixed relation
between two clocks (the race search, the ``LINK_ENABLE`` probes and the held
address case) make it with a link phase step or a register period of their
own. The cases that sweep a reset over register cycles or link phases no longer
meet each relation of the clocks at the same point in every run: which
register cycle of an access meets which core edge now changes from run to run
and with the clock set. The seeds of ``design.json`` give every run one clock
set, so a run sees only one direction of each ratio, and all five sets of every
run were run by hand (see Results).

Checks of the routed layout
---------------------------

Three checks of the project's own cover what sign-off does not: a scan shift
through every chain of each routed netlist, a four-state simulation of the RTL
after reset, and a measurement of the clock trees. Each fails when it cannot
run, and each has a self-test that feeds it a bad input and passes only when
the check fails where the input is bad. You run them with the targets of
``tests/checks.mk``, which take the final netlist and DEF of each revision from
the result folders of the layout flow and build nothing else. The clock check
also reads the parasitics of the revision's sign-off run.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Time
   * - ``scan-sim-a``, ``scan-sim-b``
     - scan shift of the revision's final netlist
     - 110 s
   * - ``xprop``
     - four-state simulation of the RTL
     - 1 s
   * - ``sram-clock``
     - SRAM port clocks of the RTL through the failing sequence of finding P1
     - 2 s
   * - ``check-clocks-a``, ``check-clocks-b``
     - clock trees of the revision's final layout, all three modes
     - 200 s
   * - ``check-floorplan-routed``
     - outline, pins and scan targets of both routed layouts, B's pins against A's
     -
   * - ``scan-sim-selftest``, ``xprop-selftest``, ``check-clocks-selftest``
     - the bad inputs of ``tests/cases/scan``, ``xprop`` and ``clocks``
     - 210, 2 and 240 s

Scan shift
~~~~~~~~~~

``tests/scan/trace_chains.py`` follows each chain from ``scan_in[i]`` through
buffers and inverters to ``scan_out[i]``. A chain fails when it breaks, forks,
loops, spans two clock domains, or runs in another order than in the stitched
netlist. The order matters because test patterns are written for it, and no
step after stitching may change it. Every scan flop must lie on a chain.

``tests/scan/run.sh`` then builds the netlist in Verilator with the kit's cell
models and runs ``tests/scan/scan_tb.sv`` in shift mode: ``test_mode`` and
``scan_en`` at 1, all three clocks from one 40 ns edge and the resets held
off, from a random start state. The bench flushes every chain with zeros,
shifts a single one and counts the cycles until it leaves, then shifts a random
pattern of twice the longest chain and compares each ``scan_out`` with its
``scan_in`` delayed by the traced length. A chain passes when the one arrives
after exactly the traced length and every bit of the pattern leaves intact.
The C++ compile runs without optimization, which cut the build from 7 minutes
to 80 s, and the shift itself takes 8 s.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/xprop/xprop_tb.sv`` runs the RTL in four states with every input
driven and the clocks at their functional periods. All three resets are
applied from power-up for their minimum length of 200 ns, and later each one
alone. ``m_axis_tready`` stays low through reset and for 2 us after it, so
that a flop without reset cannot settle through it. The links send one SOF
line, which leaves through the output, and the register side makes reads and
writes. From the end of the first reset on, ``m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tuser``, ``reg_ack`` and ``scan_out`` are sampled
before every rising edge of their clock and must never be unknown.
``m_axis_tdata`` must be known while ``m_axis_tvalid`` is high, and
``reg_rdata`` while ``reg_ack`` is high. A run that sees no beat or no
acknowledge fails, so that the data checks cannot pass unexercised.

The run then changes ``test_mode``, once against the rule of the interface
specification (section Test mode) and once as it requires. The checks watch
the seven reset nets that ``test_mode`` switches between the pins and the
synchronizers: the three synchronized resets, the two that show each of the
core and link domains whether the other is in reset, and the write and read
resets of the FIFOs.

- Against the rule, ``test_mode`` rises 1 ns after all three resets are
  released, while the synchronizers still hold them, and falls 400 ns later. A
  simulation without delays cannot show the pulse that the netlist's delays can
  give, but it shows the other disturbance: the reset nets follow ``test_mode``
  at once instead of the synchronizers. This check expects the disturbance and
  fails when no reset net moves.
- Under the rule, all three resets are asserted for 200 ns, ``test_mode`` rises,
  falls 200 ns later, and the resets are released 200 ns after that. The seven
  nets must stay asserted, with no event at all, from the first change to the
  release. The links then send their SOF line again. ``LINE_COUNT`` must read 0
  after the release and 1 after the line, and all 1,024 beats must leave.

Clock trees
~~~~~~~~~~~

``scripts/check_clocks.tcl`` reads the final DEF in OpenROAD with the slow,
typical and fast Liberty of the cells and the SRAM's typical view, and the
constraints of one mode. Each corner gets the parasitics that sign-off
extracted for that corner from the same layout, which its run leaves in
``parasitics/`` of its output folder (``ss_100C_1v60.spef``,
``tt_025C_1v80.spef`` and ``ff_n40C_1v95.spef``). The check therefore sees the
trees as sign-off times them, and in ``make signoff`` it runs after the
sign-off of its revision. It fails without running further when a corner's
file is missing, or when the run's record (``report.json``) does not list the
checksum of the DEF that the check reads, because parasitics left from an
earlier layout would otherwise be read without notice. It also fails when a net
of a tree has no parasitics at some corner.

The check walks each clock's tree from its port through buffers, inverters and
clock gates, and takes as sinks every register clock pin and SRAM clock pin,
so the pins behind the FIFO entry gates and the SRAM port gates are sinks like
any other. The insertion delay of a sink is its nominal arrival, midway between
the early and late arrivals of the 5% derate. Skew is the spread of the
insertion delay over all sinks of a clock at one corner. The targets hold at
every corner and in all three modes. The check also requires each SRAM clock
pin to be driven by a clock gate whose only other load is the pin's diode, and
holds the rising edge at every SRAM clock pin to its own target.

The layout and the sign-off run are make variables of ``tests/checks.mk``, so
you can point a target at another layout on the command line (for example
``make check-clocks-a FINAL_DEF_A=my.def SIGNOFF_RUN_A=build/signoff/my_run``).

.. list-table::
   :header-rows: 1

   * - Target
     - Layout (variable and default)
     - Sign-off run (variable and default)
   * - ``check-clocks-a``
     - ``FINAL_DEF_A``, ``6_final.def`` of the flow's results for A
     - ``SIGNOFF_RUN_A``, ``build/signoff/roa_a``
   * - ``check-clocks-b``
     - ``FINAL_DEF_B``, ``6_final.def`` of the flow's results for B
     - ``SIGNOFF_RUN_B``, ``build/signoff/roa_b``

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - skew of each clock, SRAM clock pins included
     - 3% of the functional period: 0.30 ns (``core_clk``), 0.75 ns
       (``link_clk``), 0.90 ns (``reg_clk``) at the 100 MHz grade
     - The requirements give each clock a setup uncertainty of 3% of its
       period, which is the allowance for the clock tree that the budgets were
       planned with. The built tree must stay within it. On ``core_clk`` it
       also keeps the SRAM clock pins in step with the capture flops beside
       them, which take the read data half a cycle after the SRAM's clock.
   * - insertion delay of each clock
     - ten times the clock's setup uncertainty: 3.0 ns (``core_clk``), 7.5 ns
       (``link_clk``), 9.0 ns (``reg_clk``) at the 100 MHz grade
     - The 5% derate makes the launch clock path 5% late and the capture clock
       path 5% early, so a register-to-register path of one clock loses a
       tenth of its unshared clock path. That path is at most the insertion
       delay, and the bound keeps the loss within the clock's setup
       uncertainty (0.30, 0.75 and 0.90 ns). The shift mode gives every clock
       1.20 ns, and the check holds the functional bounds there as well, since
       they are the tighter ones.
   * - rising edge at each SRAM clock pin, behind its port gate
     - 0.15 ns at the typical corner
     - Sign-off holds the register clock pins to 150 ps at the typical
       corner, and the tree is built for that (a slew aim of 0.2 ns at the
       slow corner). A port gate of small drive with a long wire to its pin
       would exceed it, so the SRAM clock pins are held to the same edge.
   * - slew at every pin of a tree
     - the constraints' limit on clock paths
     - Only checked where the constraints set one (``set_max_transition
       -clock_path``). They set none at present, so the check prints the
       worst slew of each clock and leaves the design limit of 0.75 ns and
       the clock pin limit at the typical corner to sign-off.

Results
~~~~~~~

In the release 1.2 run (run record *Sign-off of release 1.2*) every target
above passed on both revisions: 11 of 11 chains shifted (942 flops in chains 0,
1, 2, 3, 6 and 8, 882 in 4 and 10, 881 in 5 and 7, 63 in 9), the four-state
simulation passed its ten checks, ``make sram-clock`` its three cases, and the
clock check 36 of 36 in each of the three modes, which gave the same figures.

.. list-table:: Clock trees at the slow corner on sign-off's parasitics, release 1.2 run (insertion min, mean, max and skew in ns)
   :header-rows: 1

   * - Clock
     - Revision A
     - Revision B
   * - ``core_clk`` (3,542 sinks, 16 of them SRAM pins behind their gates)
     - 2.946, 3.062, 3.165, skew 0.219
     - 3.235, 3.439, 3.541, skew 0.305
   * - SRAM clock pins of ``core_clk``
     - 2.958 to 3.165
     - 3.257 to 3.495
   * - ``link_clk`` (5,652 sinks)
     - 3.367, 3.478, 3.732, skew 0.366
     - 2.862, 2.909, 2.960, skew 0.098
   * - ``reg_clk`` (63 sinks)
     - 1.726, 1.731, 1.745, skew 0.019
     - 2.107, 2.119, 2.126, skew 0.019

The rising edge at the SRAM clock pins was at most 0.104 ns (A) and 0.096 ns
(B) at the typical corner. The worst slew anywhere in a tree at the slow corner
was 0.485, 0.528 and 0.434 ns (A) and 0.480, 0.480 and 0.453 ns (B) on
``core_clk``, ``link_clk`` and ``reg_clk``, at the inputs of the trees' own
buffers.

The figures below come from the release 1.0 run (run record *Sign-off of both
revisions, release run*), on the layouts of both revisions built from one
stitched netlist. Both modes gave the same clock figures.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Domain
     - Length
     - Revision A
     - Revision B
   * - 0, 1, 2, 3, 5, 8
     - ``link_clk``
     - 942
     - pass
     - pass
   * - 4, 10
     - ``core_clk``
     - 878
     - pass
     - pass
   * - 6, 7
     - ``core_clk``
     - 877
     - pass
     - pass
   * - 9
     - ``reg_clk``
     - 63
     - pass
     - pass

The 41 spare flops of revision A and the 40 of revision B lie outside the
chains. The four-state simulation passed its seven checks: no control output was
unknown in 4,715 core and 1,572 register samples, and the data was known in
all 1,348 samples with valid high and all 8 with the acknowledge high.

The cases that change ``test_mode`` came after the release run and bring the
four-state simulation to ten checks. ``tests/xprop/run.sh``, the script of
``make xprop``, passed all ten on commit 8bd94f4 on 2026-12-26. Against the
rule, all 7 reset nets moved when ``test_mode`` rose and none when it fell.
Under the rule, none moved at either change and none had an event, and the next
line left whole with ``LINE_COUNT`` 0 before it and 1 after it. No control
output was unknown in 9,173 core and 3,058 register samples, and the data was
known in all 2,735 samples with valid high and all 14 with the acknowledge
high.

The clock figures come from a later run of the check on the same layouts. On
2026-12-26 ``make check-clocks-a`` and ``make check-clocks-b`` were run with
``FINAL_DEF_A``, ``FINAL_DEF_B``, ``SIGNOFF_RUN_A`` and ``SIGNOFF_RUN_B``
pointed at the release run's final DEFs (SHA-256 beginning with 16d56fc76360
for A and a94af0fc37ef for B) and at the sign-off runs that read them. Both
modes gave the same figures.

.. list-table:: Clock trees at the slow corner on sign-off's parasitics (insertion min, mean, max and skew in ns)
   :header-rows: 1

   * - Clock
     - Revision A
     - Revision B
   * - ``core_clk`` (3,526 sinks, 16 of them SRAM pins)
     - 3.332, 3.567, 3.677, skew 0.345
     - 2.918, 3.186, 3.261, skew 0.342
   * - ``link_clk`` (5,652 sinks)
     - 3.682, 3.803, 4.184, skew 0.501
     - 3.263, 3.353, 3.482, skew 0.219
   * - ``reg_clk`` (63 sinks)
     - 2.030, 2.154, 2.169, skew 0.139
     - 1.657, 1.659, 1.675, skew 0.017

``check-clocks-a`` and ``check-clocks-b`` pass in both modes (34 checks each).
Every skew is within its target at every corner, and every insertion delay is
within its bound. The latest sinks are 3.677 ns on ``core_clk`` against 4.0 ns
and 4.184 ns on ``link_clk`` against 10.0 ns, both in revision A.
``core_clk`` skew is 0.185 ns (A) and 0.200 ns (B) at the typical corner and
0.133 and 0.144 ns at the fast one. The worst clock slew at the slow corner was
0.576, 0.631 and 0.364 ns (A) and 0.505, 0.496 and 0.485 ns (B) on
``core_clk``, ``link_clk`` and ``reg_clk``. The antenna check of the SRAM clock
pins found no violation in either revision (run record *Closure*, Antennas).

Until this change the check read the flow's own extraction, on which A's
latest ``link_clk`` sink arrived at 3.621 ns. The run record *Parasitics of the
flow against sign-off*, section Clock trees on the two extractions, gives the
cause of the difference.

Routed outline and pins
~~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan-routed`` runs the floorplan check on the routed DEF of
each revision. The flow has removed the notch's routing blockages there, so the
check looks for signal wire in the notch instead, and holds B's pins to A's.
``make check-floorplan-routed-selftest`` puts a signal wire into the notch of
A, and the check must fail on it. Both run in ``make signoff``.

The checks of release 1.1's layouts with change 1 (the start check against the
released checksums, scan shift, clock trees, antennas, floorplan, four-state
simulation, latency and the paths through the new nets) ran in the release 1.1
run (run record *Sign-off of release 1.1*) and are rebuilt from that release's
commit (README, Rebuilding a release).

Self-tests
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Seen to fail
   * - ``scan/chain_broken``
     - the scan input of one flop of chain 9 tied low
     - the trace (chain broken) and the shift (no marker out)
   * - ``scan/flops_swapped``
     - two flops of chain 9 exchange names
     - the trace (order differs from the stitched netlist)
   * - ``xprop/ack_without_reset``
     - ``reg_ack_q`` left out of the register reset, in a copy of the RTL
     - ``reg_ack`` unknown in every sample
   * - ``xprop/valid_without_reset``
     - ``out_valid_q`` left out of the core reset, in a copy of the RTL
     - ``m_axis_tvalid`` unknown in 6,837 of 14,423 samples
   * - ``xprop/bypass_removed``
     - the reset synchronizers' test-mode bypass taken out, in a copy of the
       RTL
     - the case against the rule (no reset net moves with ``test_mode``)
   * - ``xprop/bypass_released``
     - the bypass releases the reset whatever the pin, in a copy of the RTL
     - the case under the rule (3 events on the reset nets, which do not stay
       asserted)
   * - ``xprop/counts_without_reset``
     - the event counters left out of the core reset, in a copy of the RTL
     - the line after the case under the rule (``LINE_COUNT`` unknown)
   * - ``clocks/tight_skew``
     - ``reg_clk`` skew held to 5 ps
     - ``reg_clk`` skew at every corner
   * - ``clocks/tight_link_insertion``
     - ``link_clk`` insertion delay held to 1 ns
     - ``link_clk`` insertion at every corner
   * - ``clocks/clock_slew_limit``
     - an added constraint of 0.1 ns on every clock path
     - clock slew at every corner
   * - ``clocks/missing_fast_corner``
     - sign-off's parasitics of the fast corner left out
     - the fast corner's file, before the layout is read
   * - ``clocks/other_layout``
     - a sign-off record whose inputs hold another DEF
     - the record, before the layout is read
   * - ``clocks/reset_net_only``
     - parasitics of the fast corner that hold only ``core_rst_n``
     - wires at the fast corner on every net of each tree
   * - ``clocks/tight_sram_slew``
     - the rising edge at the SRAM clock pins held to 0.01 ns
     - SRAM clock pin slew at the typical corner
   * - release 1.1's layout of revision A, by hand on 2026-12-26
     - SRAM clock pins on the tree with no port gate
     - 16 of 16 SRAM clock pins not behind a port gate of their own
       (``35 passed, 1 failed`` in ``func``)
   * - ``eco/wrong_a.sha256``
     - revision A's released database given a wrong checksum
     - the rebuild check of a release (``make release-check-selftest``)
   * - ``floorplan_routed/wire_in_notch.sed``
     - a signal wire put into the notch of revision A's routed layout
     - the floorplan check in its routed mode (keep-outs)
   * - ``antenna/sram_clock_via3.def``
     - one routed SRAM clock net of revision A's closure run 6, whose pin is
       reached by a via3 under a long met4 wire
     - the antenna check of the SRAM clock pins (one violation, 592 against 400)
