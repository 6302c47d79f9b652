Sign-off of release 1.1
=======================

Release 1.1 rests on this run. It was made on a clean checkout of commit
f614674 with an empty build folder, on 8 threads for the layouts and each
sign-off, on 2026-12-26:

* ``make signoff``, from 09:57:02 to 13:22:53 UTC (3 h 26 min): both revisions built from one
  netlist to GDS and signed off in turn, their own checks, then the rebuilt
  layouts checked against the released checksums, change 1 made on both, the
  whole sign-off of each changed layout in turn, and the own checks of the
  changed layouts. Result: 34 passed, 0 failed.
* ``make -j4 views-a views-b PNR_THREADS=1``, from 10:04 to 10:16:59, once
  ``make layout`` had finished, and ``make -j4 views-a-eco1 views-b-eco1
  PNR_THREADS=1``, from 11:18 to 11:30:22, once the changed layouts existed, in
  the same build folder while the sign-offs went on. Result: every check passes
  on all four layouts.
* ``make views-selftest``, to 12:11:08: every view check fails on each of its
  cases, as it must.

::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_a_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS roa_b_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    34 passed, 0 failed

Each sign-off ran with ``--record``, so the comparison with ``runs/signoff.csv``
was not made, and the rows of all four configurations were written; the file
is committed from this run. The start check found the rebuilt databases and DEFs
of both revisions equal to the release 1.0 run's by their checksums, so change 1
was made on the released layouts. The changed layouts' spare tables equal those
of the trial runs in *Change 1 on the released layouts*.

Commit f614674 is the release commit. The later commits of release 1.1 add the
records of this run and the documents that quote it, and cut the bench of the
changed RTL in ``make ci`` to revision A's configuration (``bench-eco1``); no
RTL, constraint, layout, change or sign-off file changed after it.

Figures
-------

.. list-table:: Sign-off's figures of the released and changed layouts in this run
   :header-rows: 1

   * - Figure
     - A
     - A with change 1
     - B
     - B with change 1
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack, ``func``, ss / tt / ff (ns)
     - +0.764 / +4.129 / +4.462
     - +0.762 / +4.129 / +4.462
     - +0.981 / +4.059 / +4.420
     - +0.984 / +4.059 / +4.420
   * - hold slack, ``func``, ss / tt / ff (ns)
     - +0.463 / +0.175 / +0.083
     - +0.461 / +0.174 / +0.083
     - +0.343 / +0.115 / +0.048
     - +0.343 / +0.115 / +0.048
   * - setup slack, ``shift``, ss / tt / ff (ns)
     - +3.191 / +4.129 / +4.462
     - +3.191 / +4.129 / +4.462
     - +3.060 / +4.059 / +4.420
     - +3.060 / +4.059 / +4.420
   * - hold slack, ``shift``, ss / tt / ff (ns)
     - +0.495 / +0.206 / +0.096
     - +0.495 / +0.206 / +0.096
     - +0.600 / +0.235 / +0.120
     - +0.601 / +0.235 / +0.120
   * - pins over the slew, capacitance or fanout limits
     - 0
     - 0
     - 0
     - 0
   * - clock skew, port-register skew, ss (ns)
     - 0.501, 0.353
     - 0.504, 0.355
     - 0.273, 0.198
     - 0.287, 0.206
   * - static drop, worst rail
     - 0.28% (5.10 mV)
     - 0.28% (5.10 mV)
     - 0.28% (5.13 mV)
     - 0.28% (5.13 mV)
   * - DRC markers, LVS, nets over an antenna rule
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - registers proved equal to the RTL
     - 9,186 of 9,186
     - 9,186 of 9,186
     - 9,186 of 9,186
     - 9,186 of 9,186
   * - frozen: base layers, clock tree, pins, pin order, outline
     - not applicable
     - 0 changes each
     - not applicable
     - 0 changes each
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 836
     -
     - 0, 0, 0, 0; 942
   * - placed cells, cell area
     - 39,257, 489,567 um2
     - 39,257, 489,567 um2
     - 38,785, 481,638 um2
     - 38,785, 481,638 um2
   * - wire length, vias
     - 2,878 mm, 358,818
     - 2,887 mm, 360,778
     - 2,811 mm, 356,849
     - 2,820 mm, 359,312
   * - power at the workload (tt)
     - 107.74 mW
     - 107.75 mW
     - 106.69 mW
     - 106.71 mW
   * - bench: lines, branches, mutants (all, control)
     - 100%, 100%, 29 of 30, 18 of 20
     - 100%, 100%, 29 of 30, 18 of 20
     - 100%, 100%, 29 of 30, 18 of 20
     - 100%, 100%, 29 of 30, 18 of 20

The released layouts' timing, electrical, drop and layout figures equal those
of the release 1.0 run (*Sign-off of both revisions, release run*); the bench
figures come from the bench of this commit. Change 1 moved
A's worst setup slack by 2 ps and its worst hold slack by under 1 ps; the
worst paths stay where they were, away from the new gates. Sign-off counts as
rerouted every net whose wires differ from the start, the neighbours that the
router moved included.

Paths through change 1
----------------------

``make eco1-paths-a eco1-paths-b`` timed the new nets on sign-off's layout and
parasitics of each changed layout: setup at the slow corner and hold at the fast
one, ``func``.

.. list-table:: Worst paths through the nets of change 1, ``func``
   :header-rows: 1

   * - Layout, check
     - Slack (ns)
     - From
     - To
   * - A, setup at ss
     - +9.158
     - ``u_regs.link_enable_q[4]``
     - ``u_regs.lock_lost_q[4]``
   * - A, hold at ff
     - +0.488
     - ``u_regs.locked_q[1]``
     - ``u_regs.lock_lost_q[1]``
   * - B, setup at ss
     - +9.188
     - ``u_regs.link_enable_q[2]``
     - ``u_regs.lock_lost_q[2]``
   * - B, hold at ff
     - +0.409
     - ``u_regs.locked_q[2]``
     - ``u_regs.lock_lost_q[2]``

Every path through the 26 new nets of each layout has at least these slacks
(``build/eco1/paths_X_max.rpt`` and ``_min.rpt``). The new gates add delay to
paths that end at ``LOCK_LOST``'s flops, which had setup slack to spare, and
leave the worst paths of each clock where they were.

Own checks
----------

Every own check of ``make signoff`` passed on all four layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - A and B
     - A and B with change 1
   * - start check against the released checksums
     -
     - both revisions equal (database and DEF); self-test fails on a wrong
       checksum
   * - scan shift, 11 chains
     - 11 of 11 pass, each
     - 11 of 11 pass, each
   * - four-state simulation
     - 10 of 10 checks (RTL)
     - 10 of 10 checks (RTL with change 1)
   * - clock trees, both modes (34 checks each)
     - pass; ``core_clk`` skew 0.345 and 0.342 ns at ss, latest ``link_clk``
       sink of A 4.184 ns (bound 10.0 ns)
     - pass; ``core_clk`` skew 0.345 and 0.356 ns at ss, latest ``link_clk``
       sink of A 4.188 ns
   * - clock check self-test
     - 6 of 6 cases fail as they must
     -
   * - SRAM clock antennas, 16 pins
     - 0 violations, each; self-test fails as it must
     - 0 violations, each
   * - line latency
     - 5 core cycles (RTL)
     - 5 core cycles (RTL with change 1)
   * - floorplan and pins
     - pass on the placed DEFs; self-test 9 of 9
     - pass on the routed DEFs; self-test 2 of 2

Change 1 moved revision B's ``core_clk`` skew from 0.342 to 0.356 ns at the
slow corner, because the router moved clock wires beside the new ones; its
clock tree cells and sinks are those of the release (sign-off's frozen check),
and the skew stays within 0.40 ns.

Views
-----

.. list-table:: Timing views against flat timing of the same layout (slow corner)
   :header-rows: 1

   * - Layout
     - Largest difference of a model arc
     - Largest difference of a port's slack at the top
   * - A
     - 8.7 ps (``scan_out[3]``)
     - 13.7 ps (``scan_out[3]``, setup)
   * - A with change 1
     - 9.5 ps (``scan_out[3]``)
     - 14.6 ps (``scan_out[3]``, setup)
   * - B
     - 5.4 ps (``reg_ack``)
     - 10.2 ps (``reg_ack``, setup)
   * - B with change 1
     - 5.4 ps (``reg_ack``)
     - 10.2 ps (``reg_ack``, setup)

Every check of the views passed, each against the 20 ps that it allows. The
changed layouts' LEF abstracts and pin tables equal the released ones.
