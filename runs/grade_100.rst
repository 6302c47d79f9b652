Release 2.0: the 100 MHz grade
==============================

Release 2.0 is the 100 MHz grade of the block: ``core_clk`` at 10 ns,
``link_clk`` at 25 ns and ``reg_clk`` at 30 ns. Both revisions were synthesized
once for 10 ns and laid out from that netlist in the released outlines, with the
released pins and macro places. This record gives the release run, the speed
study's classes before and after, the power, the clock trees and the global
route, and what was tried and taken out on the way.

The release run
---------------

Release 2.0 rests on one run of ``make signoff SIGNOFF_JOBS=14`` on a clean
checkout of commit 359d437 with an empty build folder, on 8 threads for the
layouts, from 11:12:30 to 13:29:02 UTC on 2026-12-27. It synthesized the netlist,
laid out both revisions from it, ran the whole sign-off of each in turn and then
the own checks of both layouts::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan-sim-a: 11 passed, 0 failed
    scan-sim-b: 11 passed, 0 failed
    xprop: 10 passed, 0 failed
    sram-clock: 3 passed, 0 failed
    check-clocks-a: 32 passed, 4 failed (core_clk insertion and skew)
    check-clocks-b: 34 passed, 2 failed (core_clk insertion and skew at ss)
    check-clocks-selftest: 7 passed, 0 failed
    check-antennas-a, check-antennas-b, check-antennas-selftest, latency: pass
    check-floorplan: 9 passed, 0 failed; check-floorplan-b, check-floorplan-routed: pass
    check-floorplan-routed-selftest: 2 passed, 0 failed
    16 passed, 2 failed     (make signoff, ended 13:29:02: check-clocks-a, check-clocks-b)

Commit 359d437 differs from the first release run's commit 502176a (below) by
the ECO on the routed layout at the start of the finish (``flow/eco.tcl``, see
*Floorplan*), and by the pending list without B's slew row. The stages up to
detailed routing are the same, and their layouts came out the same: A's final
DEF and database have the checksums of the first run, since its ECO found no
pin over the aim. On B the ECO printed::

    eco: 6 pins over the slew aim of 0.6375 ns before the ECO
    eco: clock net clknet_2_0_0_link_clk at 0.6526 ns on clkbuf_3_1_0_link_clk/A left to the tree
    eco: clock net clknet_2_0_0_link_clk at 0.6504 ns on clkbuf_3_0__f_link_clk/A left to the tree
    eco: clock net clknet_2_0_0_link_clk at 0.6480 ns on clkbuf_2_0_0_link_clk/Y left to the tree
    eco: load_slew19014 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_12, net net18159 from 0.799 ns to under the aim
    eco: 1 cells resized, 2 nets routed again: net14925, net18159
    eco: 3 pins over the slew aim of 0.6375 ns after the ECO

The three pins left over the aim are on one net of the link clock tree, under
the 0.75 ns limit; sign-off's electrical check passed on B with its worst slew
at an SRAM address pin (0.4505 ns at ss). On sign-off's slow parasitics the
resized net now reads 0.312 ns at ``rebuffer14795/A`` (0.843 ns in the first
run), read in a session of its own after the run. The same ECO, run first on a
copy of the first run's routed B, gave the same DEF (checksum 049fb585...), and
sign-off's timing and electrical checks on it passed but for the pending row
that was still listed. B's cell area grew by 9 um2, and its figures moved by
less than 0.1%.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup WNS, ``func`` at ss (ns)
     - +0.541
     - +0.371
   * - setup WNS, ``shift`` and ``capture`` at ss (ns)
     - +1.699
     - +1.689
   * - hold, worst over corners and modes (ns)
     - +0.108 (``func`` and ``capture``, ff)
     - +0.098 (``func`` and ``capture``, ff)
   * - power at the workload run (mW, goal at most 96)
     - 84.34
     - 83.92
   * - static IR drop
     - 0.20% (3.61 mV)
     - 0.20% (3.64 mV)
   * - slew, capacitance and fanout misses
     - 0
     - 0 (0.843 ns at three pins in the first run)
   * - placed cells, cell area
     - 40,347, 515,084 um2
     - 40,465, 512,554 um2
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0
   * - registers and outputs proved equal to the RTL
     - 9,792 and 100
     - 9,792 and 100
   * - global route overflow (tracks, last total of ``5_1_grt.log``)
     - 8,750
     - 7,592
   * - bench runs, line cycles
     - 12 pass, 1,024
     - 12 pass, 1,024
   * - coverage, mutants
     - 99.7% of lines, 99.6% of branches; 26 of 30, 17 of 20
     - the same

``make -j4 views PNR_THREADS=1`` and then ``make views-selftest`` ran in the
release run's folder after it; see *Views* below.  ``make ci``, through ``.ci/run`` with HOME unset,
ran as a whole on a clean checkout of commit 359d437 after the release run,
from 13:30:04 to 14:26:04 UTC: 12 steps passed, none failed.

The first release runs
----------------------

Two runs of the same command came before, on the same day, without the ECO.
The one on commit 502176a, from 07:27:09 to 09:50:03 UTC, built the same
layouts up to detailed routing and ended::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL roa_b (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
      fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer14795/A 0.8428 ns (at most 0.75), ANTENNA_110/DIODE 0.8421 ns (at most 0.75)
    15 passed, 3 failed     (make signoff, ended 09:50:03: signoff-b, check-clocks-a, check-clocks-b)

The flow's repair after routing had read that net at 0.80 ns on the kit's
extraction and not brought it under its aim in its rounds; the net's driver,
a ``buf_6`` that an earlier round had put in, drove 0.263 pF of wire. The own
checks' results were those of the release run above, B's clock figures within
5 ps.

An earlier run on commit 24306f6, from 06:17:24, built the
same layouts (the DEFs of both revisions have the same checksums as 502176a's
run) and failed revision A's power, IR and goals checks on a name: design.json
listed the workload run as ``+test=workload +period_ns=10``, which sign-off
names ``test=workload,period_ns=10``, while the power goal names the run
``test=workload`` with ``+period_ns=10`` added. Every other check of A passed.
Commit 502176a lists the run as ``+test=workload``; sign-off adds
``+period_ns=10`` to every run, so the run's stimulus did not change. The run was
stopped during revision B's sign-off and started again from an empty folder.
``make -j4 views PNR_THREADS=1`` ran in that run's folder beside its
sign-off, from 06:53:11 to 07:18:27, on those same layouts: every view check
passed on both revisions, and both pin tables equal the released ones. ``make
views-selftest`` then passed once its uncertainty case named the grade's
0.30 ns (commit 9e07f3b).

The layout stage reached, on the flow's own extraction after detailed routing:
setup +0.320 ns (A) and +0.300 ns (B) on ``core_clk`` at ss, hold +0.100 ns (A)
and +0.120 ns (B) at ff, and no router violation. Its repair after routing left
no slew, capacitance or fanout miss on A and three pins of the one net above on
B (``electrical: 3 misses`` in ``5_2_route.log``); the final report after the
ECO lists none on either. Sign-off reads +0.541 ns on A, so the flow's figure is
the more pessimistic.

Views
-----

After the release run, ``make -j4 views PNR_THREADS=1`` ran in its folder from
13:29:13 to 13:53:03 UTC, and ``make views-selftest`` after it; both ended with
exit status 0::

    views: pin table of revision A equals the released one, doc/pins_a.rst
    views of revision A: all checks pass
    views: pin table of revision B equals the released one, doc/pins_b.rst
    views of revision B: all checks pass
    timing views of revision A: all checks pass
    timing views of revision B: all checks pass
    timing_wns: self-test: 3 of 3 cases caught
    timing views self-test: every check fails on its cases

Each corner's timing model is written in a session of its own. The LEF
abstracts have 429 signal pins each, and the pin tables equal release 1.3's.

Release 1.3 rebuilt
-------------------

Release 1.3 stays the 75 MHz grade. On 2026-12-27, from 04:26 UTC, ``make
release-build RELEASE=1.3 PNR_THREADS=4 SYNTH_THREADS=4`` exported commit
b020cd3 into an empty build folder and laid out both revisions in 14 minutes,
and ``make release-check RELEASE=1.3`` found them equal to the released
checksums::

   release 1.3: its eco/released.sha256 equals this checkout's
   release 1.3: against eco/released_1_2.sha256
   build/flow_a/results/sky130hd/roa/base/6_final.odb: OK
   build/flow_a/results/sky130hd/roa/base/6_final.def: OK
   build/flow_b/results/sky130hd/roa/base/6_final.odb: OK
   build/flow_b/results/sky130hd/roa/base/6_final.def: OK
   release 1.3: the rebuilt layouts are the released ones

Classes of the speed study, before and after
--------------------------------------------

Before is the speed study: release 1.2's routed layouts timed at a core period
of 10 ns (its point 3, with link and register clocks still at 30 and 25 MHz),
on sign-off's slow-corner parasitics (run record *Speed study of release 1.2*,
``make speed-study`` at commit 9a83192). After is the release run's layouts of
release 2.0, timed the same way at the grade's constraints (``make
grade-classes``, every endpoint within 1 ns of failing, on the parasitics of the
release run's sign-off).

.. list-table:: Failing endpoints at 10 ns before release 2.0 (count, worst slack in ns; speed study, point 3)
   :header-rows: 1

   * - Class
     - A
     - B
   * - CDS to CDS
     - 375, -2.390
     - 374, -2.440
   * - FIFO core side to sequencer
     - 78, -1.206
     - 65, -1.652
   * - register file to register file
     - 21, -1.221
     - 20, -1.141
   * - reset: reset synchronizer to bank (recovery)
     - 8, -1.451
     - 4, -0.904
   * - reset: reset synchronizer to FIFO core side (recovery)
     - 115, -0.866
     - 167, -1.095
   * - port budget: AXI4-Stream port to reader
     - 15, -0.901
     - 26, -1.026
   * - bound: register port fields, one core period
     - 10, -0.776
     - 7, -0.660
   * - bank to reader
     - 6, -0.682
     - none
   * - sequencer to sequencer
     - 1, -0.568
     - 3, -0.819
   * - whole layout: WNS, TNS (ns), failing endpoints
     - -2.390, -709.571, 629
     - -2.440, -744.280, 666

.. list-table:: Setup at ss by class on release 2.0's layouts, sign-off's parasitics of the release run (make grade-classes)
   :header-rows: 1

   * - Class
     - A WNS, TNS (ns), failing, within 2 ns
     - B WNS, TNS (ns), failing, within 2 ns
   * - sequencer to sequencer
     - +0.874, 0.000, 0, 42
     - +0.370, 0.000, 0, 42
   * - CDS to CDS
     - +0.541, 0.000, 0, 171
     - +0.546, 0.000, 0, 204
   * - crossbar to bank
     - +1.046, 0.000, 0, 21
     - +0.542, 0.000, 0, 44
   * - bound: core_rst_n pin, one period
     - +0.546, 0.000, 0, 9
     - +0.570, 0.000, 0, 2
   * - port budget: reader to AXI4-Stream port
     - +0.646, 0.000, 0, 67
     - +0.575, 0.000, 0, 67
   * - sequencer to FIFO core side
     - none within 2 ns
     - +0.777, 0.000, 0, 128
   * - port budget: register file to register port
     - +0.825, 0.000, 0, 12
     - +0.932, 0.000, 0, 5
   * - sequencer to CDS
     - +1.825, 0.000, 0, 4
     - +0.844, 0.000, 0, 26
   * - port budget: AXI4-Stream port to reader
     - +1.000, 0.000, 0, 1
     - +0.970, 0.000, 0, 1
   * - region reset flop to bank
     - +1.675, 0.000, 0, 2
     - +1.057, 0.000, 0, 3
   * - reader to reader
     - +1.393, 0.000, 0, 3
     - +1.139, 0.000, 0, 9
   * - reset: region reset flop to sequencer (recovery)
     - +1.196, 0.000, 0, 13
     - none within 2 ns
   * - port budget: scan ports to CDS
     - +1.248, 0.000, 0, 1
     - +1.834, 0.000, 0, 1
   * - port budget: CDS to scan ports
     - +1.438, 0.000, 0, 1
     - +1.552, 0.000, 0, 1
   * - reset: region reset flop to register file (recovery)
     - none within 2 ns
     - +1.447, 0.000, 0, 13
   * - reset: region reset flop to FIFO core side (recovery)
     - none within 2 ns
     - +1.508, 0.000, 0, 46
   * - bank to reader
     - +1.542, 0.000, 0, 8
     - none within 2 ns
   * - bound: synchronizers into core_clk
     - +1.663, 0.000, 0, 1
     - none within 2 ns
   * - reset: region reset flop to CDS (recovery)
     - +1.683, 0.000, 0, 74
     - +1.927, 0.000, 0, 19
   * - FIFO core side to CDS
     - +1.687, 0.000, 0, 2
     - none within 2 ns
   * - bound: FIFO write pointer, 3.75 ns
     - +1.699, 0.000, 0, 6
     - +1.689, 0.000, 0, 7
   * - port budget: crossbar to scan ports
     - none within 2 ns
     - +1.728, 0.000, 0, 1
   * - port budget: register port to register file
     - none within 2 ns
     - +1.879, 0.000, 0, 1
   * - whole layout
     - +0.541, 0.000
     - +0.370, 0.000

Every class of the speed study that failed at 10 ns now passes on both
revisions, and no class fails. The CDS's worst path falls from -2.390 to
+0.541 ns on A, the register port's bound and the register file's counters no
longer come within 2 ns of failing, nor do the core reset's recovery paths from
the synchronizer, which now start at the region flops (the worst region class
passes by 1.196 ns on A). B's worst path is inside the sequencer (+0.370 ns),
and the pop from the sequencer into the FIFOs, which finding G3 is about,
passes by 0.777 ns on B and by more than 2 ns on A, with the sequencer where
the placer puts it. The AXI4-Stream ports pass their budgets of 6.0 and 6.7 ns
by 0.970 to 1.000 ns in and 0.575 to 0.646 ns out. At placement (``make
grade-pop-placed``, placement estimates) the pop passed by 1.558 ns on A and
1.570 ns on B, and the head status by 4.208 and 3.989 ns.

Power
-----

Revision A's power at the workload run, by sign-off's power check (typical
corner, 5 mW counted for each SRAM), is 84.34 mW at 100 MHz against the goal of
96 mW, where release 1.3 measured 82.64 mW at 75 MHz. Revision B measured 83.92 mW. The
tables split sign-off's power table by kind and by unit with
``scripts/power_breakdown.py``, run on release 1.3's sign-off folder of A and on
the folder of release 2.0's power check of A::

   python3 scripts/power_breakdown.py A-1.3=REL13/build/signoff/roa_a A-2.0=REL20/build/signoff/power_a

.. list-table:: Power by kind, workload run, typical corner, mW (without the 40 mW counted for the SRAMs)
   :header-rows: 1

   * - Kind
     - A, release 1.3, 75 MHz
     - A, release 2.0, 100 MHz
   * - SRAM clock pins
     - 7.67
     - 10.23
   * - clock tree buffers and gates
     - 10.71
     - 12.09
   * - register clock pins
     - 14.92
     - 9.80
   * - other switching, inside cells
     - 2.96
     - 4.05
   * - other switching, on nets
     - 6.23
     - 8.02
   * - leakage
     - 0.14
     - 0.14
   * - total of the power table
     - 42.64
     - 44.34

Every kind that follows the core clock rises by about a third, as expected from
4/3 of the clock, except the register clock pins, which fall by 5.1 mW although
the clock is faster: the gates of RTL change 8 keep the CDS, crossbar, reader,
bank and register file groups still except in the cycles in which they load.
At 4/3 of release 1.3's 14.92 mW the register clock pins would have taken about
19.9 mW, so the gates save about 10 mW at 100 MHz, against the 2.2 mW that the
plan asked for. By unit, the CDS falls from 6.03 to 3.79 mW, the crossbar from
1.24 to 0.30 mW, the reader from 3.06 to 2.31 mW and the register file from 2.02
to 0.97 mW, while the aligners and FIFOs, which the gates leave alone, rise from
3.85 to 5.32 and from 4.30 to 6.09 mW.

Clock trees
-----------

The own clock check (``make check-clocks-a`` and ``check-clocks-b``) reads the
layout with sign-off's parasitics of each corner, and takes as sinks every
register clock pin and SRAM clock pin, the pins behind the clock gates
included. Its bounds follow the period: skew at most 3% of it and insertion at
most ten times its setup uncertainty, 0.30 and 3.0 ns for ``core_clk``.

.. list-table:: Clock trees on sign-off's parasitics, slow corner (insertion min, mean, max and skew in ns)
   :header-rows: 1

   * - Clock
     - release 1.3, A
     - release 1.3, B
     - release 2.0, A
     - release 2.0, B
   * - ``core_clk``
     - 2.946, 3.062, 3.165; 0.219
     - 3.235, 3.439, 3.541; 0.305
     - 3.809, 4.098, 4.822; 1.013
     - 3.625, 3.894, 4.125; 0.500
   * - ``link_clk``
     - 3.367, 3.478, 3.732; 0.366
     - 2.862, 2.909, 2.960; 0.098
     - 3.549, 3.679, 3.859; 0.310
     - 3.469, 3.557, 3.748; 0.279
   * - ``reg_clk``
     - 1.726, 1.731, 1.745; 0.019
     - 2.107, 2.119, 2.126; 0.019
     - 1.996, 2.000, 2.057; 0.061
     - 1.637, 1.666, 1.672; 0.035

The core tree misses both bounds on A at every corner but insertion at the
typical and fast ones (skew 0.553 ns at tt and 0.344 ns at ff, insertion 2.668
and 1.726 ns) and on B at ss (insertion 4.125 ns, skew 0.500 ns), where B's skew at tt and ff passes (0.268 and 0.161 ns). The link and register trees meet theirs, and the
SRAM clock pins keep their edge (0.095 ns at tt against 0.15 ns). Sign-off's own
clock checks pass on both revisions: its bound on the registers of port paths
is 3% of the period or 500 ps from the mean arrival, and setup and hold pass
everywhere, since the port budgets count from the mean arrival.

What limits the tree. Release 2.0's clock gates (change 8) put 145 more gates
on ``core_clk``, 385 in all, each with a branch of its own behind it: one gate
drives the crossbar's 281 holding registers, and one gate each a bank's write
registers and its capture flops, spread along the macro's edge. The tree
builder balances the gated branches against the free ones only coarsely, and
reaches such a gate up to 1.46 ns before its last register. Three attempts,
each judged by the builder's latency on placement estimates of the grade's
netlist (against 2.80 to 2.87 ns for release 1.2's tree, which sign-off then
read at 2.95 to 3.17 ns on A):

* no non-default rule on the trunks and leaves of up to 32 sinks within
  120 um: one level fewer (7 against 8) without the new gates, 3.01 against
  3.11 ns at the latest sink, and 3.50 to 3.79 ns (A) with them, as released;
* copies of the clock gates near their sinks (``-clone_clock_gates``): 4.24
  against 4.01 ns, worse;
* trees of inverters only, or a slew aim of 0.3 ns in place of 0.2 ns, on the
  netlist before the gates: 3.60 and 3.16 ns against 3.11 ns, worse.

A fourth attempt evened out the routed tree after the release run on commit
502176a: the flow's tree repair on a routed layout, with a skew aim of 0.25 ns,
four rounds that it routes and extracts on the kit's rules and keeps only where
they gain, run as the hook of the fill step on a copy of A's routed layout
(``tools/clock_even_probe.tcl``, TRY_SKEW=0.25). By its own measure it took the
core skew at ss from 0.938 to 0.755 ns, in two kept rounds of 139 and 68 clock
cells and connections; the core tree's latency on the kit's extraction went from
3.436 to 4.781 ns to 3.609 to 4.781 ns (with derates), and ``core_clk`` setup
slack on that extraction from +0.32 to +0.17 ns. It comes nowhere near 0.30 ns
and costs half the setup margin, so it was not taken up.

A tree that meets 3.0 ns at ss would need the large gated groups split by
their placement, one gate for each byte of a bank and each link's holding
registers, or an own trunk; neither was tried in this release. The misses stand
in ``signoff/pending``.

Global route
------------

The macro channels keep the widths of the released floorplan, since the outline
and macro places are released ones. Each placement guide below was judged at
global route of the grade's netlist, by the total overflow of the first global
route (the ``Total`` line of ``5_1_grt.log``) and the worst ``core_clk`` setup
slack on global-route parasitics at the slow corner. These were development
builds of 2026-12-27 on 6 or 8 threads, the last four rows on 4; none of them
is a commit of its own, so their figures are not rebuilt. A run that stopped
gives the router's error: GRT-0116 where a cut across a channel holds more
nets than tracks, GRT-0232 where the incremental route after repair stays too
crowded.

.. list-table:: Placement guides at global route, grade's netlist
   :header-rows: 1

   * - Guides
     - A: overflow, setup (ns)
     - B: overflow, setup (ns)
   * - sequencer held at mid-height on the west strip's east side, reader
       region narrowed to 120 um, capture flops held, region reset flops moved
       to the centre of their regions
     - 12,966, +0.02
     - stopped (GRT-0116, 487 nets across the middle write channel)
   * - the same, with the read buses passed from bank to bank
     - stopped (GRT-0116, 801 nets across the west column)
     - not run
   * - sequencer held on the strip's west side, register file held north of
       the array
     - stopped (GRT-0232), 11,008 first
     - not run
   * - register file held without its offsets
     - stopped (GRT-0116, 495 nets across the middle write channel)
     - not run
   * - reader region at the lower read channel's height
     - 11,242, +0.10
     - stopped (GRT-0116), 82,410 first
   * - released regions, no guide of release 2.0
     - 6,042, +0.08
     - 6,810, +0.29
   * - released regions, capture flops held (the release)
     - 8,750, +0.16
     - 7,592, +0.21
   * - released regions, sequencer held on the strip's west side
     - 7,576, -0.42
     - stopped (GRT-0116), 11,916 first

The cuts named the nets that crossed them. In the first rows most were read
data from the banks to the reader: with the merge of the eight banks' words at
the reader, and the reader at mid-height beside the array, the upper read
channel's words ran down the column gap and east through the middle write
channel. Commit 08dd4b2 passes each read channel's buses from bank to bank, so
that 64 bits a channel run east; the cut through the middle write channel then
held the crossbar's write buses, where the sequencer's held registers had taken
the crossbar's room at the channel's mouth. Holding the sequencer at
mid-height (the fix that the review's finding G3 proposed) stopped revision B's
global route in every form tried, so the release places the sequencer freely.
Its pop path meets timing without it (next section and *Design review*, G3).

The release's global route ends with overflow on both revisions: 8,750
tracks on A and 7,592 on B by the last total of ``5_1_grt.log``, against
3,741 and 8,270 in release 1.2's run, and the repairs' incremental routes
leave 1,462 tracks on A and 8 tracks above the least on B. Detailed routing
closed both without a violation, as it did release 1.2's. The target of no
overflow is not met and stands in ``signoff/pending``. What limits it: the
middle write channel carries the crossbar's write buses to the four middle
banks, and with the grade's netlist (9,792 registers against 9,241) the west
strip is full at the channel's mouth. The
three guides above that moved logic away from the mouth each made it worse,
and the channel widths could not be set from the congestion map without moving
the macros, whose places are released. Widening the middle write channel
needs a new macro place, that is a new outline revision.

What was not done
-----------------

* The channel widths were not changed and global routing does not end without
  overflow (above).
* The core clock tree misses its insertion and skew bounds (Clock trees,
  above).
* Holding the sequencer at mid-height of the west strip (finding G3) is not in
  the layout; the pop path meets timing without it.
* The mutant survivors of release 2.0's draw are listed with reasons in the
  verification plan; the new ones get tests after this release, since the
  testbench is release 1.3's and was not edited. Their reasons were not checked
  by running the mutants.
* No own run timed the grade's layouts in the shift and capture modes beyond
  sign-off's own checks.
