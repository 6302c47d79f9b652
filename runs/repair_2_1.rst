Release 2.1: five RTL repairs and one new layout
================================================

Release 2.1 repairs five defects of release 2.0's RTL and lays both revisions
out once more from one netlist, in the released outlines with the released pins
and macro places. This record gives the cause and the fix of each, the runs that
judged the fixes at placement and after a first layout, and the release run.
The specification states the repaired rules, and the testbench cases that fail
on release 2.0's RTL and pass on release 2.1's are listed in *Verification*.

The repairs
-----------

First pop of a line. The sequencer registered a release on C4 of the round trip
and popped the first words only on C5, because the line pop needs ``line_q``.
One core edge more in the loop costs a word of skew, so a lead of exactly
``DESKEW_DEPTH - 4`` words overflowed the leading FIFO at some phases of the core
clock, and the line was lost. The release set's first words are now popped on
the edge that registers the release. The position is held at 0 between lines,
so the pop needs no position of its own, and the type check is off in that
cycle, since the release has already checked the first words.

Link armed after its own start marker. The write side armed an idle, enabled
link at once, so a link enabled just after its own start marker had passed, or
whose flush ended in the middle of a line, became a candidate without a first
word, and the release waited for it until the other FIFOs overflowed. A link now
arms only between lines as its own words show: from its lock, or from a passing
last word until the next first word (``between_q`` in the write side).

Start markers of both kinds. The release rule was evaluated afresh in every
cycle, so when FIFOs overflowed one by one the links left over could all show
SOL and release the line; and a line that was never released left no trace, so
the SOL lines after an SOF line that was never released left without TUSER. The
sequencer now remembers the kinds of the first words shown for the pending line,
drops a line of both kinds uncounted once every candidate shows a first word,
and drops the SOL lines after it up to the next SOF line.

FIFO read sides and the link reset. The link reset cleared the 16 FIFO read
sides asynchronously to ``core_clk``, so in a layout a core edge could see some
read sides reset and others not, and the sequencer could release part of a
pending line and then abandon it. The link reset now reaches the core domain
only through the two-flop synchronizer ``u_link_down_sync`` of the link-domain
flag ``link_ok_q``. The read sides are held in reset by ``link_hold_q`` from the
core edge after the synchronized flag rises, the sequencer neither releases nor
discards while it is high, and the write pointers are cleared by the read sides'
reset through the link-domain reset synchronizer ``u_read_running_sync``. The
write sides stay in reset until the read sides have been reset and released, so
neither side sees the other's pointer jump.

Assertions in test mode. Scan shift loads every counter and state machine, so
the register file's counter assertion failed in the first shift cycles. Every
functional assertion is now off while ``test_mode`` is 1.

The pop path at placement
-------------------------

Popping the first words with the release puts the release logic in front of
the FIFO read pointers. The first version formed the release from the copies of
the heads in the same cycle and cut the pop's margin at placement of A to a
quarter. Forming the valid, candidate and not-holding-back flags, and the stall
limit, before their registers brought it back. Each figure is the slack of the
sequencer-to-FIFO class by ``scripts/pop_paths.tcl`` on A's placed design
(``make flow-a-place``, placement estimates), for versions of the RTL before
commit 07e44e8 that were not committed, the last being that commit's.

.. list-table:: Sequencer to FIFO read side at placement of A (slow corner)
   :header-rows: 1

   * - RTL
     - Slack (ns)
     - Worst path starts at
   * - release 2.0 (``make grade-pop-placed``, its run record)
     - 1.558
     -
   * - first pop with the release, flags formed after the copies
     - 0.431
     - ``link_flushing_q``
   * - candidate and not-holding-back flags formed before the copies
     - 1.111
     - ``link_flushing_q``
   * - valid flag formed before the copies
     - 1.089
     - ``idle_count_q``
   * - stall limit from a register (commit 07e44e8)
     - 1.579
     - ``links_q``

The first layout
----------------

``make layout PNR_THREADS=8 SYNTH_THREADS=8`` on commit 07e44e8 laid both
revisions out in 18 minutes 45 seconds, and ``signoff run --only
slack,electrical`` passed on both:

.. list-table:: Sign-off's timing and electrical checks on the layouts of commit 07e44e8
   :header-rows: 1

   * - Revision
     - Setup, func at ss (ns)
     - Hold (ns)
     - Electrical
   * - A
     - +0.161, ``core_rst_n`` to the test-mode bypass of ``u_fifo_read_reset``
     - +0.090
     - 28 of 28
   * - B
     - +0.384
     - +0.098
     - 28 of 28

The ECO on the routed layout found no pin over its slew aim on B and ten on A,
all on one clock net that it leaves to the tree, so it changed nothing.

Sign-off's crossing check then failed on A::

    FAIL  crossings    9 of 10 items passed, 213 s
            fail reset/core_rst_n: core_rst_n to u_fifo_read_reset.g_stage.released_q: stage 1 of 2
            (u_fifo_read_reset.g_stage.released_q) must feed one flip-flop of its own clock and nothing
            else, and feeds g_link[0].u_fifo.flush_ack_q, g_link[0].u_fifo.flushing_q, ... and 463 more

The region flop of the read sides took ``core_rst_sync_n && !link_down`` as its
input, so the check no longer saw it as the last stage of the core reset's
synchronizer but as the first stage of one of its own. The region flop takes the
synchronizer's output alone again, as the other five regions' flops do, and the
link reset's hold is a separate flop, ``link_hold_q``, whose output gates the
region's reset. The read sides are reset on the same core edge as before.

A write side leaving reset
--------------------------

A case built by hand on the testbench showed that the write side's
between-lines flag, reset to 1, armed a link whose line had started while a
core reset held its write side: with link 0 leading by 9 words and the core
reset released 25 ns before its first word, the release waited for link 0 until
link 3 overflowed, and the line was lost. Commit b117b08 resets the flag to 0
and sets it from the aligner's gap flag (its state between packets), a passing
last word or a lost lock. ``make fifo-resets`` now releases four core resets
within a line of packets and counts the link edges at which a write side is
armed inside a line that it does not write: 42,496 with the write side of commit
07e44e8, none with that of commit b117b08.

B's global route
----------------

The release run on commit b117b08 stopped at B's global route with an error:
the router found 739 nets that must cross the edge of the area from (317.4,
545.1) to (1214.4, 1345.5) um, between the macros of banks 2 to 4, against 621
tracks, and ended with congestion (11,511 tracks of overflow in its first
report).

The aligner's gap flag changed the netlist by 16 nets, and B's placement moved
enough to crowd the mouth of the middle write channel (11,511 tracks of overflow
against 7,049 for commit 659abf4's B in the same flow). Earlier layouts carried
several thousand tracks of overflow into detailed routing, which closed them, but
the router stops when it also finds an edge short of tracks. The same layout with
``-allow_congestion`` routed in detail with no violation, so commit 57d5094
allows congestion in the global route. A global route without overflow stays a
pending target.

B's clock tree net
------------------

With congestion allowed, B's layout of commit 57d5094 passed sign-off's
timing, but its electrical check failed on two pins of one core_clk tree net::

    FAIL  electrical   25 of 28 items passed, 963 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_4_2_0_core_clk/A 0.8197 ns (at most 0.75),
            clkbuf_4_1_0_core_clk/A 0.8178 ns (at most 0.75)

The net ``clknet_3_1_0_core_clk`` runs 1,204 um, round the crowded channel, from
a ``clkinv_16`` to two ``clkinv_16`` sinks 318 and 451 um away. The ECO on the
routed layout had read it at 0.745 ns on the kit's extraction and left it to the
tree, and the driver has no stronger cell. Commit 7e48fa8 lets the ECO give a
copy of the driver, on the same input net, the farther sink. On a copy of that
layout sign-off's timing and electrical checks then passed:

.. list-table:: Sign-off's timing and electrical checks on B, before and after the split
   :header-rows: 1

   * - Layout of B
     - Setup, func at ss (ns)
     - Hold (ns)
     - Electrical
   * - commit 57d5094, ECO leaves the net
     - +0.278
     - +0.093
     - 25 of 28 (slew, 2 pins)
   * - commit 7e48fa8, ECO splits the net
     - +0.100
     - +0.068
     - 28 of 28

The split speeds up both branches of the net, which moved 0.18 ns of setup
margin onto the paths that end under it; the flow's own extraction read the
whole core clock at -0.060 ns after the ECO, 0.34 ns under its reading before.

The release run
---------------

Release 2.1 rests on ``make signoff SIGNOFF_JOBS=14`` on a clean checkout of
commit 7e48fa8, on 8 threads for the layouts, started at 01:56:12 UTC on
2026-12-28 in the build folder of a start on commit de13cbc at 01:41:20, which
was empty then. Commit 7e48fa8 differs from de13cbc only by the ECO's split of a
clock tree net (above), so the second start redid A's finish stage and B from
its detailed route, and everything after. Four earlier starts were stopped: on
762372c and a368407 to take the model's reading of leads and the write side's
reset value, on b117b08 at B's global route, and on 57d5094 after B's slew
miss. Sign-off of revision A::

    PASS  design, size, structure, equiv, drc, antenna, crossings, lvs, placement, grid, coverage,
          macros, bench, parasitics, electrical, corners, slack, routing, clocks, constrained,
          exceptions, sdc, rtl, gatesim, power, ir, goals
    FAIL  mutants      1 of 2 items passed, 4905 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: power_mw=84.807 period_ns=10 setup_slack_ns=0.32283 hold_slack_ns=0.10187
    SIGNOFF FAIL roa_a (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
          rebuilt, levels, faults, record

The survivors and their reasons are in *Verification*, Surviving mutants, and
the mutant bar stands in the pending list. Revision B's sign-off started at
03:38 and had not finished when these records were written. Its layout is the
one that the ECO's test above judged, byte for byte (the same checksums of
``6_final.def``, ``6_final.odb`` and ``6_final.v``), and on it sign-off's
slack, electrical, routing, antenna, placement, grid, macros, crossings,
equivalence and register comparison checks passed in a working folder; DRC,
LVS, the bench, gate-level runs, power and IR were not run on it.

The own checks ran by hand from the release run's folder, one after another,
while ``make signoff`` went on with B: scan shift through every chain of both
revisions, the four-state simulation, the SRAM port clock simulation, the SRAM
clock antennas and their self-test, the latency and the four floorplan checks
with their self-tests passed. The clock check and its self-test (7 of 7 pass)
were run again once A's sign-off record existed. The clock check fails on the
core tree of both revisions, B's run against the
working-folder sign-off of the same layout:

.. list-table:: Core clock tree on sign-off's parasitics (own clock check, func mode)
   :header-rows: 1

   * - Revision
     - Insertion max at ss (ns)
     - Skew at ss, tt, ff (ns)
   * - A, release 2.1
     - 4.463
     - 0.507, 0.263, 0.167
   * - B, release 2.1
     - 5.000
     - 0.661, 0.339, 0.192
   * - A, release 2.0
     - 4.822
     - 1.013, 0.553, 0.344
   * - B, release 2.0
     - 4.125
     - 0.500, 0.268, 0.161

The global route ended with 6,627 tracks of overflow on A and 11,511 on B, and
detailed routing closed both with no violation. Revision A has 40,749 placed
cells and B 41,893.

``runs/signoff.csv`` holds revision A's figures of this run, which sign-off's
record wrote; its rows of B are still release 2.0's. The pictures
``runs/route_a.png`` and ``runs/route_b.png`` are of this run's routed layouts.
