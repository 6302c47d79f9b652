Release 2.3: lock loss of a member without overflow of the links that lead it
=============================================================================

Release 2.3 repairs one defect of release 2.2's RTL, which releases 2.0 and
2.1 have too, and lays both revisions out again from one netlist, in the
released outlines with the released pins and macro places. This record gives
the cause, the fix, the test that holds it, and the release run.

Cause
-----

The sequencer pops a line only while every member of its release set holds a
word, so the pops stop with the last write of a member that loses lock. The
line was abandoned only on that member's flush request, which rises two link
cycles after its last write and then crosses into the core domain, and the
discard pops that followed reached the other FIFOs' full flags two link cycles
later again. A link that leads the member by ``DESKEW_DEPTH - 4`` words holds
``DESKEW_DEPTH - 1`` words while it is popped, so it filled one link cycle
after the pops stopped, overflowed and flushed. A lag of ``DESKEW_DEPTH - 5``
to ``DESKEW_DEPTH - 8`` words showed neither effect, so the one entry of margin
that the specification gives the tolerated skew was lost exactly at that skew.

When the lock was lost in the last dozen words of a line, the leading links'
flushes were still under way as their next first words passed, so none of them
took the next line. The member that lost lock found lock again in its gap,
armed, and was the only candidate of the next SOF line, which left with its
256 columns and the other 3,840 columns zero, with nothing to mark the loss.

Fix
---

Commit 0886452 lets the aligner show the lock loss as it happens
(``losing_lock``). The write side sets a stopping flag on the edge of its last
write when the lock goes while the line goes on, holds it until its flush
request is up, and passes it to the core domain through a two-flop
synchronizer. The sequencer abandons the line on its copy of the flag.

That alone left the leading links one core cycle short. The flag's copy and the
copy of the member's last word arrive together, the abandon held back the pop
of that word, and the discard rule waited for the next cycle, so the leading
read pointers moved a cycle later than the line pop would have. Where that
cycle missed an edge of the read pointer's synchronizer (clock sets 1 and 4 of
the testbench), every leading link still overflowed after a loss in the
middle of a line. Commit d704779 lets the edge that abandons a line discard as
well, so the heads are discarded on the edge that the line pop would have used.
Commit e366e36 bounds the flag's crossing at 3.75 ns, as the write pointer's,
so that it reaches the core domain with the last write. The specification's
Round trip gives the timing.

The flush itself, the abandon on a flush request, and the arming of releases
2.1 and 2.2 are unchanged: a link armed after its own start marker never holds
that line, and a link that lags by up to ``DESKEW_DEPTH - 4`` words is a
candidate of its next line.

Test
----

The testbench case ``lagloss`` (*Verification*, Lock loss of a lagging link)
drives link 6 lagging the others by ``DESKEW_DEPTH - 4`` words with gaps of
exactly eight framing words and two lines a frame, and makes it lose lock on
word ``1022 - DESKEW_DEPTH`` of SOL line 3 and on word 306 of SOL line 5. The
model no longer lets the leading links overflow when a member loses lock, so
``lagjoin``, whose two lock losses fall in the middle of lines, now checks
``OVERFLOW`` exactly too. ``make lag-loss`` runs ``lagloss`` at depths 14, 16
and 24 in clock sets 1 to 4, and is in CI with ``make lag-join``. All runs are
four-state simulations.

.. list-table:: make lag-loss and make lag-join, four-state simulation
   :header-rows: 1

   * - RTL
     - make lag-loss (12 runs)
     - make lag-join (3 runs)
   * - release 2.2 (commit 5dac1ae)
     - 0 pass; every run reads ``OVERFLOW`` 0x0000ffbf after the loss in
       line 3, line 4 leaves with links 0x0040, and ``OVERFLOW`` reads
       0x0000ffff after the loss in line 5
     - 0 pass; ``OVERFLOW`` 0x0000ffff after each loss
   * - stopping flag only (commit 0886452)
     - 11 pass; depth 14 in clock set 4 reads 0x0000ffff after the loss in
       line 5
     - 2 pass; depth 24 (clock set 4) reads 0x0000ffff after the loss in line 7
   * - release 2.3 (commit d704779 and later)
     - 12 pass
     - 3 pass

On commit 0886452, runs by hand with seeds 1 to 8 at each depth also failed
``lagjoin`` at depth 14 in clock set 1. On commit d704779, ``make lag-join``
passed with first seeds 1 to 9 (27 runs, every clock set at each depth) and
``make lag-loss`` with first seeds 1, 2, 3, 5 and 7 (60 runs). A probe of the
failing run on commit 0886452 (depth 14, clock set 4, not committed) showed the
discard moving the leading read pointer at 141,493.80 ns, 0.11 ns after the link
edge that would have taken it, and the first overflow at 141,543.24 ns. The
bench check runs ``lagloss`` at the design's depth of 14 as the last step of
its ``skew`` run.

The layout
----------

``make layout`` (8 threads) laid both revisions out from the repaired RTL. The
timing-driven placer put a two-stage buffer (``bufbuf_8``) on ``reg_rdata[0]``
of B, which the port cell step refused, so that step now takes it as a buffer
(commit 971a662). The ECO on the routed layout found no pin over its slew aim
on either revision. The global route ended with congestion allowed, and
detailed routing closed both revisions without a violation.

.. list-table:: Layouts of release 2.2 and 2.3
   :header-rows: 1

   * - Figure
     - 2.2 A
     - 2.3 A
     - 2.2 B
     - 2.3 B
   * - Global route overflow (tracks, last total of ``5_1_grt.log``)
     - 8,680
     - 7,480
     - 9,737
     - 10,347
   * - Placed cells (sign-off)
     - 40,011
     - 40,826
     - 40,290
     - 41,078
   * - Setup, func at ss (ns, sign-off)
     - +0.389
     - +0.505
     - +0.467
     - +0.446
   * - Hold (ns, sign-off)
     - +0.056
     - +0.096
     - +0.086
     - +0.092
   * - Power at the workload run (mW, sign-off)
     - 83.72
     - 86.49
     - 83.94
     - 86.51
   * - Core clock insertion at ss (ns, own clock check)
     - 4.396
     - 4.245
     - 4.232
     - 5.064
   * - Core clock skew at ss (ns, own clock check)
     - 0.586
     - 0.633
     - 0.511
     - 0.484

The release run
---------------

Release 2.3 rests on ``make signoff SIGNOFF_JOBS=14`` in the clean working
checkout of commit b5bd952, run from 18:29 to 22:37 UTC on 2026-12-28. Its
layouts had been built by ``make layout`` from the same RTL, constraint and
layout files just before; the stages are judged by content, so the run's layout
step found them current. Revision A's sign-off failed on the crossing check::

    FAIL  crossings    8 of 10 items passed, 4605 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: g_link[9].u_fifo.stopping_q
            (link_clk) to g_link[9].u_fifo.u_stopping_sync.meta_q (core_clk).
    OPEN  mutants      1 of 2 items passed, 5230 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: power_mw=86.49 period_ns=10 setup_slack_ns=0.50496 hold_slack_ns=0.096468
    SIGNOFF FAIL roa_a (not signed off): 27 passed; failed: crossings; open: mutants; not applicable:
          frozen, rebuilt, levels, faults, record

The stopping flags had no crossing entry in the sign-off configuration. Commit
20336c0 lists them with the other synchronized bits in both revisions'
configurations; it changes no file that the build reads, and it was committed
before revision B's sign-off started within the same run, so B ran on it::

    OPEN  mutants      1 of 2 items passed, 4525 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    figures: power_mw=86.51 period_ns=10 setup_slack_ns=0.44629 hold_slack_ns=0.092263
    SIGNOFF OPEN roa_b (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
          levels, faults, record

A's crossing check alone, ``signoff run signoff/roa_a.toml --only crossings
--out build/signoff/roa_a_crossings`` on commit 20336c0 and the same layout,
then passed (``PASS crossings 10 of 10 items passed``, ``SIGNOFF PARTIAL``).
A's whole sign-off was not run again on commit 20336c0, so A has no verdict on
the release commit's configuration.

The mutant draw and its six survivors (0, 1, 2, 10, 24 and 25) are those of
releases 2.1 and 2.2 on both revisions, and 17 of 20 control mutants are caught.
The bench ran its twelve runs in 66 s on A and 62 s on B, over the 40 s that
sign-off aims at, and the ``skew`` run with its ``lagloss`` step passed on the
RTL, the synthesized netlist and the final netlist of both revisions.

Of the own checks, scan shift (11 chains on each revision), the four-state
simulation, the SRAM port clock simulation, the SRAM clock antennas (0
violations on 16 nets) and their self-test, the clock check's self-test (7 of
7), the latency (5 edges) and the four floorplan checks with their self-test
passed. The clock check failed on the core tree of both revisions, as listed
above and in the pending list (A: insertion 4.245 ns and skew 0.633 ns at ss,
skew 0.324 ns at tt; B: insertion 5.064 ns and skew 0.484 ns at ss); the link
and register trees pass. ``make signoff`` ended ``15 passed, 3 failed``
(``signoff-a``, ``check-clocks-a``, ``check-clocks-b``).

``runs/signoff.csv`` holds both revisions' figures of this run, which sign-off's
record wrote. The pictures ``runs/route_a.png`` and ``runs/route_b.png`` are of
this run's routed layouts. Not done: a rebuild of release 2.3 from its commit,
the hand-off views, and ``make ci`` on the release commit before it landed;
of the CI steps, ``make unit-fifo``, ``unit-regs``, ``latency``, ``resets``,
``fifo-resets``, ``lag-join``, ``lag-loss``, ``sram-clock``,
``sram-clock-selftest`` and ``bench-monitor-selftest`` were run on the RTL of
commit d704779 and passed, and ``function``, ``flow``, ``equivalence``,
``check`` and ``early`` were not run outside this sign-off.

