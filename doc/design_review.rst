Design review
=============

The plan was reviewed before design work by reading concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Findings L1 to B5 come from
the first review of the plan, R1 and R2 from a second one, E1 to E6 from the
review of change 1 of release 1.1 (``LOCK_LOST`` set only for enabled links), whose
layout targets and checks ran in release 1.1 and are rebuilt from its commit, and
P1 to P4 from the review of release 1.2 (SRAM port clock gates, the capture
mode and metal fill), V1 to V4 from the testbench gaps that release 1.2's
verification plan listed, and G1 to G4 from the review of release 2.0 (the
100 MHz grade). The last column names the bench run (``+test=NAME`` of the
top-level testbench), own script or sign-off check, and says where it is still
missing. For G1 to G4 it names the runs that cover each finding, and their
results are given in the run record *Release 2.0: the 100 MHz grade*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - One link loses lock in the middle of a line. With no timeout the pop
       side waits for it for ever, the other FIFOs overflow and no line leaves
       again.
     - high
     - The line is abandoned when a link of the release set overflows or loses
       lock in the line, when popped word types disagree, or after 4,096 core
       cycles without a pop. The FIFOs then discard up to their next first word.
     - bench ``lockloss`` and ``packet``: pass, each followed by clean lines
   * - L2
     - TREADY held low through a drain drops the next line. If that is an SOF
       line, the frame leaves without TUSER and merges with the one before.
     - high
     - A dropped SOF line drops the rest of its frame. After a reset or an
       abandoned line, output resumes at the next SOF line.
     - bench ``overrun`` (SOF and mid-frame) and ``resets`` (core reset
       mid-frame): pass
   * - L3
     - A plain binary-to-Gray pointer at a depth of 24 wraps from 48 states
       back to zero with three bits changing at once, so a synchronizer can
       capture a false count.
     - medium-high
     - Pointers use a reflected Gray code cyclic over ``2 * DESKEW_DEPTH``
       states.
     - RTL assertion of one-bit steps, in every run; FIFO unit run at depths
       8, 20 and 24 (``tests/fifo/run.sh``): pass, and the assertion stops a
       copy with a broken code
   * - L4
     - At a skew of ``DESKEW_DEPTH - 4`` words the FIFO is exactly full after
       the round trip through both pointer synchronizers, so one more register
       or a slow crossing overflows it.
     - medium
     - Markers are not stored, the write pointer is registered with the data,
       the full flag uses the synchronized read pointer directly, and pointer
       crossings are bounded at 5 ns (3.75 ns at the 100 MHz grade, see G1).
     - bench ``skew`` (exactly ``DESKEW_DEPTH - 4`` at eight phases, then one
       word more): pass; the 5 ns bounds met in the first whole sign-off of
       revision A (slack check)
   * - L5
     - A register reset clears the held address and data after the core has
       taken the request, so the core writes zero to register 0.
     - medium
     - Held address, data, write enable and read data have no reset. Only the
       request and acknowledge flops are reset.
     - bench ``resets`` (each reset in each cycle of a write and a read, then an
       access) and ``tests/reset`` from random starts: pass
   * - O1
     - A locked but disabled link keeps an old first word at its head. When it
       is enabled, the release pairs stale words with current ones.
     - high
     - The enable takes effect at a start marker, overflowing write sides flush
       and re-arm at the next marker, and the release needs first words of one
       kind at every head.
     - bench ``enable`` (enable mid-frame, staggered lock at power-up): pass
   * - O2
     - Reads are not tied to TREADY, and a one-entry skid buffer loses beats on
       a three-cycle TREADY gap.
     - moderate
     - Reads are issued against six credits, and a six-beat output FIFO sits at
       the east edge.
     - bench ``gaps`` (gaps of 1 to 8 cycles): pass; ``FIGURE line_cycles``
       of the workload run: 1,024
   * - O3
     - With lines back to back, an aligner that lost lock never sees four
       framing words again.
     - minor
     - The link format has at least eight framing words between lines.
     - bench ``linkreset`` and ``lockloss``: relock within one gap, pass
   * - B1
     - The SRAM supplies sit behind an obstruction wall on met3 and met4, so
       met4 straps cannot power them.
     - critical
     - Met5 carries the chip grid's supply straps across every macro, and no
       signal uses met5.
     - first whole sign-off of revision A: grid, macros and ir pass
   * - B2
     - The line latency was neither defined nor measured, so an added register
       stage would pass sign-off.
     - high
     - The latency counts core edges after the last bank write up to the first
       beat's transfer (five in the plan).
     - RTL assertion in every bench run; ``tests/latency`` measures 5 for every
       line
   * - B3
     - The locked cell ceiling is three times the planned size.
     - medium
     - No change. The ceiling is on the synthesized netlist at twice the
       estimate of placed cells.
     - first synthesis record: 26,876 synthesized cells at depth 14, 38,050
       after the clock tree
   * - B4
     - The sizing parameter moves the tolerated skew.
     - medium
     - No change of rule. The depth is set once at the first synthesis, and the
       specification states the skew as ``DESKEW_DEPTH - 4``.
     - first synthesis record: depth 14 chosen before the skew runs were final
   * - B5
     - Two pointer crossings at one core period each exceed the round trip that
       the skew allowance leaves.
     - low-medium
     - Merged into L4: pointer crossings are bounded at 5 ns.
     - first whole sign-off of revision A: the 5 ns bounds are met
   * - R1
     - A link that relocks after a line's release stores that line, and nothing
       pops it. Its FIFO overflows with the old first word at its head, and at
       the next SOF line the heads disagree for ever.
     - high
     - An overflow, or lock lost in a line, flushes the whole FIFO with first
       words, through a handshake with the read side. The link re-arms at its
       next start marker.
     - bench ``enable`` (a trailing link relocks after the release of a
       frame's last line; the next frame leaves with all 16 links): pass
   * - R2
     - One flipped bit in a tag leaves the channel without a write. The half
       either never fills or sends the pixel of an older line.
     - high
     - The channel comes from the word position, not the tag. On a wrong tag
       the pixel is written as zero and counted, and the line completes.
     - bench ``tags`` (link 15, channel 255 among others): pass
   * - E1
     - A first version of change 1 let output resume at the next line after a
       lost one. Lines carry no index, so frame k would leave with line 100
       missing and lines 101 onward one row up, and a lost SOF line would join
       two frames. It would also undo L2.
     - high
     - Withdrawn. Change 1 masks ``LOCK_LOST`` by ``LINK_ENABLE`` instead, and
       the output rules of L2 stand.
     - no test: the version was never built
   * - E2
     - An AND on the whole output net of ``locked_q`` would also gate the scan
       input (``SCD``) of the next flop of its chain, so scan shift breaks and
       the register comparison fails.
     - medium
     - Only the functional load of each lock flop (the inverter in front of
       the set logic) moves to the AND's output; the scan load stays on the
       flop's own net.
     - release 1.1's ``make scan-sim-a-eco1 scan-sim-b-eco1``: all 11 chains
       shift through both changed netlists; sign-off's register comparison and equivalence
       of both changed layouts pass
   * - E3
     - Software masks link 7 in the middle of an SOF line. The link stays in
       that line until its next start marker, loses lock, and the line is
       abandoned, but ``LOCK_LOST[7]`` stays 0, while wrong tags of the link in
       that line still set ``TAG_ERROR[7]``.
     - medium
     - The gate stays on ``LINK_ENABLE`` alone (16 gates). The interface
       specification states the case and tells software to mask between
       frames or to read ``ABANDON_COUNT``.
     - bench ``enable_masked``: a link masked in the line in progress loses
       lock; ``ABANDON_COUNT``, ``LOCK_LOST`` and ``TAG_ERROR`` match the model
   * - E4
     - The plan promised that every locked link sets ``LOCK_LOST`` at a link
       reset, which a disabled one no longer does. A ``LINK_ENABLE`` write and a
       lock fall in one core cycle are a new meeting. A core reset restores
       ``LINK_ENABLE`` to ``0xFFFF``, so a masked IC is reported again.
     - low
     - The specification's ``LOCK_LOST`` rule, the register rows and the table
       of requests that meet are restated: the enable before the write
       decides, a disabled link sets nothing at a link reset, and a core reset
       unmasks every link.
     - bench ``registers_meeting`` (the enable written in the cycle of a lock
       fall, both ways), ``linkreset_masked`` (link reset with one link
       disabled) and ``resets_masked`` (a core reset unmasks the link)
   * - E5
     - An ``except`` in the sign-off configuration's frozen table for the used
       spares would let a moved or resized spare pass the base-layer check.
     - low
     - No ``except``. The changed layouts keep base layers, clock tree, pins,
       pin order and outline, with own targets of 0 cells added, removed,
       moved and resized.
     - sign-off's frozen check and goals on both changed layouts in release
       1.1 (its ``signoff/roa_a_eco1.toml`` and ``roa_b_eco1.toml``)
   * - E6
     - Each cluster makes at most three ANDs, so 16 links need six clusters
       within reach, and long new wires can break the slew limit or the
       antenna rule, which a metal-only change cannot mend with a diode.
     - low
     - The script plans the slots cluster by cluster on each revision by the
       longest new wire per driver strength, repeats long lock wires through
       spare buffers, routes the lock nets at twice the spacing, and lets the
       router cure antennas by metal bridges only. The rebuilt start is checked
       against the released checksums before the change.
     - run record *Change 1 on the released layouts* (spares and distances);
       sign-off's electrical and antenna checks on both changed layouts;
       release 1.1's ``make eco1-start-a eco1-start-b``
   * - P1
     - A port clock that stops low after an access leaves the macro's last row
       open, since the macro drives the wordline from the inverted clock and
       the select stored at the last edge. Half 0 drains with every bank read
       at address 255 last, the next line is abandoned on a lock loss, SOL
       lines are dropped, and the SOF line's writes reach address 255 of every
       bank on port 0 while port 1's wordline on that row is still on. The
       same follows a core reset after half 0 drained, and power-up, if the
       gates stay shut through reset. The macro's model acts on edges only, so
       no simulation of it shows the open row.
     - high
     - Each port gate also passes the edge after every access, which loads a
       deselect, and stays open while the core reset is asserted.
     - RTL assertion in ``roa_sram_512x32`` (each selected port edge is followed
       by another edge of that port), on in every bench run on the RTL and on
       both netlists; own simulation ``make sram-clock`` of the failing
       sequence, after a core reset and from power-up, with the assertion and
       an independent wordline monitor; ``make sram-clock-selftest``: wrapper
       copies without the trailing edge or without the reset term fail
   * - P2
     - The power estimate of the plan used half the line period. A workload
       line takes 2,585 to 2,605 core cycles, so the eight macros draw about
       8 mW after gating with the trailing edge, not 10. A goal of 88 mW would
       pass four write-port gates stuck open (about 86 mW).
     - medium
     - The goal is 84 mW on both revisions, at the whole workload run at the
       typical corner, with 5 mW counted for each SRAM (96 mW at the 100 MHz
       grade of release 2.0).
     - sign-off's ``power_mw`` on both revisions in the release run; run record
       *Power*: breakdown by unit and by kind before and after
   * - P3
     - A gate of drive 1 at each SRAM clock pin, with no tree below it, delays
       the SRAM pins by about 0.39 ns at the slow corner against 0.345 ns of
       core-clock skew already used of 0.40 ns, and its edge reaches 150 ps at
       the typical corner at about 14 fF.
     - medium
     - The flow puts each port gate beside its macro pin, sizes it for the load
       that it drives there, and the tree builder balances the tree to the SRAM
       pins behind the gates.
     - own clock check on both layouts, every mode and corner: each SRAM clock
       pin behind a gate of its own, skew over all sinks with the SRAM pins,
       rising edge at each SRAM pin at most 0.15 ns at the typical corner;
       sign-off's clocks and electrical checks
   * - P4
     - Metal fill as planned could not be checked. The kit's density deck flags
       only more than 60% metal over the whole layout, the main deck reads
       drawing layers only, fill drawn in the GDS alone is missing from the
       extraction behind timing, IR and the hand-off parasitics, and fill over
       the bounding box would land in the notch.
     - medium
     - No fill in this release. Metal fill is the chip's step on the merged
       GDS, kept out of the notch.
     - no run; *Integration notes*, Metal fill
   * - V1
     - The reset-bypass sweep changed ``test_mode`` with the resets released,
       which the interface does not allow, and no run used test mode as a
       tester does.
     - medium
     - ``test_mode`` changes only while all three resets are held. The
       ``tags_testmode`` run enters test mode by the sequence of the
       integration notes, pulses capture cycles of each domain in turn with
       ``scan_en`` at 0, and leaves through the reset sequence.
     - bench ``resets_masked`` (bypass sweep in capture cycles) and
       ``tags_testmode`` (no SRAM port selected in test mode, whole frames
       after the exit): pass
   * - V2
     - The three bench clocks kept whole ratios, so every crossing met the
       same phases, and the register port's held-address mutant could not be
       reached.
     - medium
     - Each clock has its own frequency offset and a slow drift, in five
       sets that take both ratios past their whole values both ways. A
       register reset falls between a request's two synchronizer edges with
       the register clock faster than three core periods.
     - every bench run, on clock sets 0 to 4; bench ``resets_masked``
       catches the held-address mutant
   * - V3
     - A missing trailing edge at an SRAM port changes no data in the SRAM
       model, and sign-off simulates mutants without the RTL's assertions, so
       the bench could not see it.
     - medium
     - The SRAM model watches every port: a selected edge must be followed by
       another edge within 1.5 core periods, and outside reset and test mode
       no edge may come without an access in its cycle or the one before. The
       testbench counts both in its last line.
     - every bench run; ``make bench-monitor-selftest`` (a wrapper copy
       without the trailing cycle fails)
   * - V4
     - The bench's last line could say ``BENCH PASS`` in a run whose exit
       status failed.
     - low
     - The verdict counts the bench's checks, the model's and the port
       monitor's, and a failing run ends through ``$fatal``.
     - every bench run; the four-state run of ``gaps`` by hand still shows
       ``BENCH PASS`` with exit status 1 (see the verification plan)
   * - G1
     - At 100 MHz core and 40 MHz link clocks with 5 ns pointer bounds, the
       pointer round trip already takes 50 ns, two link periods. A pop
       registered in the sequencer adds a core edge (60 ns), so at a lead of
       10 words the leading FIFO holds 14 words, overflows, and the line is
       abandoned. With the bench's clock set 1 the skew run reads an overflow
       at a lead of 10.
     - high
     - The sequencer decides from copies of each FIFO's head beside it, and
       the pop moves the read pointer on the edge that ends the cycle in which
       it is decided. The pointer crossings are bounded at 3.75 ns, the same
       share of the link period as 5 ns at 30 MHz, so the loop takes at most
       47.5 ns against 50 ns. The specification's round trip is worked again
       at 100/40 MHz (*Specification*, Deskew FIFO, Round trip). Release 2.0
       still popped a line's first words one core edge after its release, so a
       lead of exactly ``DESKEW_DEPTH - 4`` words at some core clock phases
       overflowed; release 2.1 pops them on the release edge.
     - bench ``skew`` at the grade's clocks (``+period_ns=10``) on the RTL and
       on both netlists, in sign-off's bench and gate-level checks: pass on
       both revisions in the release run of release 2.0; that run's leads did
       not reach the first pop's case, which the ``leadsweep`` step of the
       ``skew`` run (release 2.1) holds at eight core clock phases
   * - G2
     - With only the read select registered, the read of an access moves one
       core edge later but its write does not, so a read no longer returns the
       value from before a write on its edge. Three of the ten probes of
       ``registers_meeting`` then fail.
     - high
     - The decoded address is loaded into a select register on every core edge
       while no request is seen, and both the read multiplexer and the write
       enables start from it. The held address is settled a core period before
       the request synchronizer shows the request, so the read and the write
       of an access stay on one core edge (*Specification*, Register file).
     - bench ``registers_meeting`` at the grade's clocks on the RTL and on both
       netlists, in sign-off's bench and gate-level checks: pass on both
       revisions in the release run of release 2.0
   * - G3
     - No RTL change removes the length of the sequencer's pop wire to a far
       FIFO. The speed study's path from ``line_pop_q`` to ``pop_q[13]``
       (class "sequencer to sequencer") fails on revision B at 10 ns by
       0.583 ns with 10 logic stages and 16 repair buffers, all before the
       flop. A copy beside the FIFO does not
       shorten it, and a further register would allow a pop only every third
       core cycle, slower than the link word rate.
     - medium
     - The sequencer decides from registered copies of the FIFO heads beside
       it, and its pop moves each FIFO's read pointer on its own edge, so the
       long wire lies between two registers with a whole cycle for it. Holding
       the sequencer at mid-height of the west strip was tried as well and
       taken out, because it stopped global routing of revision B
       (*Floorplan and clocking*, Placement guides).
     - worst slack of the paths between the FIFOs' core sides and the
       sequencer at placement (``make grade-pop-placed``) and in sign-off
       (``make grade-classes``) on both revisions, release run of release 2.0
       (run record *Release 2.0: the 100 MHz grade*): at placement the pop
       from the sequencer to a FIFO passes by 1.558 ns on A and 1.570 ns on B,
       the head status by 4.208 and 3.989 ns; in sign-off the pop passes by
       0.777 ns on B and by more than 2 ns on A, the head status by more than
       2 ns on both, and the worst path inside the sequencer by 0.874 ns on A
       and 0.370 ns on B, B's worst setup path
   * - G4
     - AXI4-Stream budgets scaled with the clock (5.025 ns out, 4.5 ns in)
       would leave the chip 1.7 and 1.5 ns short, because the delay across the
       die is wire, repeaters and setup. Kept at 6.0 ns, ``m_axis_tready``
       still drives the output registers, and that path fails on revision B by
       0.808 ns.
     - medium
     - Every port budget stays in nanoseconds as in release 1.3.
       ``m_axis_tready`` loads one flop, the read pointer of a two-entry output
       stage at the east pins, and the outputs are selected after the stage's
       registers (*Specification*, Clocks and limits and Raster reader).
     - sign-off's port budgets on both revisions (run record *Release 2.0: the
       100 MHz grade*): met in the release run; the output stage to the
       AXI4-Stream outputs passes by 0.646 ns on A and 0.575 ns on B, and
       ``m_axis_tready`` to its flop by 1.000 ns on A and 0.970 ns on B
