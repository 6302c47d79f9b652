Release 2.2: arming past the middle of a line, and one new layout
=================================================================

Release 2.2 repairs one defect of release 2.1's RTL and lays both revisions
out again from one netlist, in the released outlines with the released pins and
macro places. This record gives the cause, the fix, the test that holds it, and
the release run.

Cause
-----

Release 2.1 armed a write side only between lines as its own words showed, so
that a link armed after its own start marker would not hold that line's
release. A link that was not writing a line therefore armed only when its own
last payload word of the line passed. That covered a link enabled within the
line, one whose flush ended within it, one that found lock again and one that
left a core or link reset.

A link that lags the others by more than its framing gap (eight framing words
and the two markers) is still in its own line when the others' first words of
the next line reach their FIFOs. The sequencer released that line without it.
The link then armed, wrote its own copy of the line, which nobody popped, and
overflowed. Its flush ended within the line, so it was not armed again until
that line's last word, and the same followed at every line. The tolerated lag
of ``DESKEW_DEPTH - 4`` words is over the gap from a depth of 16 up, so the
design's depth of 14 did not show it with the standard gap.

Fix
---

The aligner now flags the second half of its packet (``past_middle``, its
position at 512 payload words or more), and an idle, enabled and locked write
side may arm there as well as between lines (commit cb0754d). The two cases
differ in where the link stands in its own line:

- At the middle of its line every other link within the tolerated skew has
  shown its first word of that line, and the sequencer has released it, so a
  link that arms there never holds that line.
- The others' first words of the next line are still half a line, about 500
  link cycles, away, so a link that lags by up to ``DESKEW_DEPTH - 4`` words is
  a candidate of the next line before they are shown, at every depth from 8 to
  24 and every gap of eight framing words or more.

A link that leads the others by ``DESKEW_DEPTH`` words or more, and by less than
half a line, still overflows before their first words arrive and is left out of
every line, as the specification states. A link misses its next line only when
it arms after the others' first words of that line have been shown: one that
lags by more than its gap and finds lock in that gap, or is enabled or ends a
flush in the last words of its line. It writes that line alone, overflows, and
joins the line after.

``make fifo-resets`` counted arms within a line after a core reset and failed on
every one. It now fails on arms in the first half of a line only; with the
repaired RTL it passes with none.

Test
----

The testbench case ``lagjoin`` (*Verification*, Repair of release 2.1) drives
link 6 lagging the others by ``DESKEW_DEPTH - 4`` words with gaps of exactly
eight framing words, an enable in the middle of line 2, two lock losses, a core
reset within a line and a lock found on the last framing word of the gap.
``make lag-join`` runs it at depths 14, 16 and 24 and is in CI.

.. list-table:: make lag-join, four-state simulation
   :header-rows: 1

   * - RTL
     - Depth 14
     - Depth 16
     - Depth 24
   * - release 2.1 (commit d9b8af3)
     - pass
     - fail, line 3 left with links 0xffbf
     - fail, line 3 left with links 0xffbf
   * - release 2.2 (commit cb0754d)
     - pass
     - pass
     - pass

At depth 14 the lag of 10 words is two words over the gap, and release 2.1
armed link 6 about one link cycle before the others' first words, so the case
passes on both RTLs there. The bench check runs it at that depth as the last
step of its ``skew`` run.

The layout
----------

``make layout`` (8 threads) laid both revisions out from the repaired RTL with
the flow of release 2.1 unchanged. The ECO on the routed layout split one core
clock tree net of A (``clknet_3_0__f_core_clk``, 0.642 ns on the kit's
extraction against its aim of 0.6375 ns, driven by a ``clkinv_16``), and found
no pin over its aim on B. The global route ended with congestion allowed, and
detailed routing closed both revisions without a violation.

.. list-table:: Layouts of release 2.1 and 2.2
   :header-rows: 1

   * - Figure
     - 2.1 A
     - 2.2 A
     - 2.1 B
     - 2.2 B
   * - Global route overflow (tracks, last total of ``5_1_grt.log``)
     - 6,627
     - 8,680
     - 11,511
     - 9,737
   * - Placed cells (sign-off)
     - 40,749
     - 40,011
     - 41,893
     - 40,290
   * - Setup, func at ss (ns, sign-off)
     - +0.323
     - +0.389
     - +0.100
     - +0.467
   * - Hold (ns, sign-off)
     - +0.102
     - +0.056
     - +0.068
     - +0.086
   * - Core clock insertion at ss (ns, own clock check)
     - 4.463
     - 4.396
     - 5.000
     - 4.232
   * - Core clock skew at ss (ns, own clock check)
     - 0.507
     - 0.586
     - 0.661
     - 0.511

The release run
---------------

Release 2.2 rests on ``make signoff SIGNOFF_JOBS=14`` in the clean working
checkout of commit a23fe59, run from 06:34 to 10:23 UTC on 2026-12-28. Its
layouts had been built by ``make layout`` from the same RTL, constraint and
layout files just before; the stages are judged by content, so the run's layout
step found them current. Sign-off of both revisions::

    OPEN  mutants      1 of 2 items passed, 4398 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: power_mw=83.718 period_ns=10 setup_slack_ns=0.38913 hold_slack_ns=0.056143
    SIGNOFF OPEN roa_a (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
          levels, faults, record

    FAIL  mutants      1 of 2 items passed, 4393 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: power_mw=83.935 period_ns=10 setup_slack_ns=0.4671 hold_slack_ns=0.085575
    SIGNOFF FAIL roa_b (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt,
          levels, faults, record

The mutant draw and its six survivors are those of release 2.1 on both
revisions. A's verdict is OPEN because its row stood in the pending list; B's
row was added after the run. The bench ran its twelve runs in 55 s on A and 66 s
on B, over the 40 s that sign-off aims at.

Of the own checks, scan shift (11 chains on each revision), the four-state
simulation, the SRAM port clock simulation, the SRAM clock antennas (0
violations on 16 nets) and their self-test, the clock check's self-test (7 of
7), the latency (5 edges) and the four floorplan checks with their self-test
passed. The clock check failed on the core tree of both revisions, as listed
above and in the pending list: ``15 passed, 3 failed`` (``signoff-b``,
``check-clocks-a``, ``check-clocks-b``).

``runs/signoff.csv`` holds both revisions' figures of this run, which sign-off's
record wrote. The pictures ``runs/route_a.png`` and ``runs/route_b.png`` are of
this run's routed layouts. Not done: a rebuild of release 2.2 from its commit,
the hand-off views, and ``make ci`` on the release commit before it landed.
