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
