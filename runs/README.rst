Runs
====

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures. Setup figures are the worst
``core_clk`` setup slack at the slow corner, hold the worst hold slack at the
fast corner over all clocks, both from the flow's own timing unless the row says
sign-off. Overflow is global-route overflow in tracks against the reserved
capacity, as the last total in the global router's log of the global-route
step (``5_1_grt.log``). Where the repairs after the global route reroute
incrementally without giving a new total, that is the total of the router's
final congestion report. Where an incremental route left the die too crowded
and all nets were routed anew, it is the total of that new route. Cells are
placed cells without taps and fill.

The overflow up to closure run 1, and that of the release run, were read from
the report of the run itself or from its run record. For the runs whose logs are
gone, the figure marked "rebuilt" comes from a rebuild at the run's commit. A
rebuild is the same flow at the same commit, up to global route, in a checkout
of its own, with the thread count of synthesis and layout pinned at 4
(``make grt-a grt-b PNR_THREADS=4 SYNTH_THREADS=4``, on 2026-12-26). Two
rebuilds repeat a figure of the original run: that of the release run's flow (commit 026ece1)
gave its 8,835 and 7,548 tracks exactly, on 4 threads against 8, and that of
routing run 9 (commit 4a386e1) gave the incremental overflow of 1,731 before the
new route that *Parasitics of the flow against sign-off* records. The rebuild of
commit 896094f, whose flow up to global route is that of closure runs 1 and 2,
gave 8,921 and 7,855 tracks against the 7,189 and 5,944 that *Closure* records
for run 1. That difference was not explained, so read the rebuilt figures
against each other rather than against those of run 1 and earlier. Runs that had
no commit of their own were not rebuilt. Rows that route nothing of their own
have no figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - first synthesis, depths 8 to 24
     - ``synth_first.rst``
     - synthesis, and placement and tree of depths 10 to 18
     - +0.12 to +0.36 (estimate)
     - 0
     -
     -
     -
     - 26,876 synthesized at depth 14, 335,229 um2
   * - placement of A, depth 16
     - ``place_a.rst``
     - global placement
     - +1.142
     - 0
     -
     -
     -
     - 38,433
   * - routing of A, runs 1 to 4
     - ``route_a.rst``
     - detailed route (runs 3 and 4)
     -
     -
     - +0.120 (run 4)
     - 14,745 to 7,031
     - 0 router violations
     -
   * - sign-off of A on run 4
     - ``signoff_a.rst``
     - whole sign-off, FAIL
     - +0.811 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 7,031
     - 0
     - 38,767
   * - routing of A, runs 5 to 8
     - ``route_a.rst``
     - GDS
     - +0.380 (run 7)
     - 0
     - +0.090 (run 7)
     - 3,027 (run 7)
     - 0 router violations
     - 44,482 (run 7), 46,094 (run 8)
   * - sign-off of A on run 7
     - ``signoff_a.rst``
     - whole sign-off, FAIL
     - +0.425 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 3,027
     - 0
     - 44,482
   * - routing of B, runs 1 to 7
     - ``route_b.rst``
     - GDS
     - +0.750 (run 7)
     - 0
     - +0.090 (run 6)
     - 8,267 (run 7)
     - 0 router violations
     - 43,379 (run 7)
   * - sign-off of B on run 5
     - ``signoff_b.rst``
     - whole sign-off, stopped before its last checks
     -
     -
     -
     - 5,563 (routing run 5)
     - 0
     -
   * - sign-off of A on run 9 (both revisions built from one netlist, B run 8)
     - ``signoff_a.rst``
     - whole sign-off, FAIL on stale pending rows; open: slew, register comparison
     - +0.684 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 8,182 (routed anew), rebuilt at 4a386e1
     - 0
     - 43,864, 509,984 um2
   * - sign-off of B on run 8
     - ``signoff_b.rst``
     - whole sign-off, FAIL: antenna (1 net), DRC (4 markers); open: register comparison
     - +0.363 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 8,865, rebuilt at 4a386e1
     - 4
     - 44,131
   * - parasitics of the flow against sign-off, on A's run 9
     - ``rc_correlation.rst``
     - measurement
     -
     -
     -
     -
     -
     -
   * - closure run 1: repair after routing on the kit's extraction, hold last, clock diodes, spares
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.684 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 7,189 (A), 5,944 (B)
     -
     -
   * - closure run 2: slew limit lowered by 15% in that repair
     - ``closure.rst``
     - GDS; slack and electrical of sign-off
     - +0.684 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 8,921 (A), 7,855 (B), rebuilt at 896094f
     -
     -
   * - closure run 3: fitted wire values for the estimates (dropped)
     - ``closure.rst``, ``rc_correlation.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.323 (sign-off)
     - 0
     - +0.052 (sign-off)
     - not rebuilt: the fitted values were never committed
     -
     -
   * - closure run 4: fitted capacitance, the kit rules' resistance (dropped)
     - ``closure.rst``
     - GDS
     - +0.080 (A), -0.150 (B), flow
     -
     -
     - not rebuilt: the fitted values were never committed
     -
     -
   * - closure run 5: platform values again, slew margin 20%
     - ``closure.rst``
     - GDS
     - +0.080 (flow)
     - 0
     -
     - not rebuilt: no commit of its own; up to global route the flow of runs 2
       and 6
     -
     -
   * - closure run 6: setup margin 0.25 ns after routing
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.390 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 8,921 (A), 7,855 (B), rebuilt at 9129da9
     -
     -
   * - closure run 7: hidden cuts kept from the router
     - ``closure.rst``
     - GDS
     - +0.560 (flow)
     - 0
     -
     - 8,921 (A), 7,855 (B), rebuilt at a5ef406
     -
     -
   * - closure run 8: SRAM clock nets on met1 to met3
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.301 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 10,109 (A, routed anew), 8,211 (B), rebuilt at f98ba05
     -
     -
   * - closure run 9: skew bound 0.15 ns, the layouts of the first release run
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.450 (A), +0.294 (B), sign-off
     - 0
     - +0.108 (A), +0.080 (B), sign-off
     - 8,682 (A), 7,859 (B), rebuilt at a9b6d8f
     -
     -
   * - first release run: make signoff on commit a9b6d8f
     - ``signoff_release.rst``
     - whole sign-off of both revisions, SIGNOFF PASS; own checks pass; the
       views' budget check failed
     - +0.450 (A), +0.294 (B)
     - 0
     - +0.108 (A), +0.080 (B)
     - 8,682 (A), 7,859 (B), rebuilt at a9b6d8f
     - 0 (A), 0 (B)
     - 39,611 (A), 39,961 (B)
   * - closure run 10: port cells beside their pins, reader region released
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.604 (A), +1.392 (B), sign-off
     - 0
     - +0.059 (A), +0.055 (B), sign-off
     - 9,368 (A), 7,687 (B), rebuilt at 9180186
     -
     -
   * - second release run: make signoff on commit 9180186
     - ``signoff_release.rst``
     - whole sign-off of both revisions, SIGNOFF PASS; own clock check of A
       failed; views pass
     - +0.604 (A), +1.392 (B)
     - 0
     - +0.059 (A), +0.055 (B)
     - 9,368 (A), 7,687 (B), rebuilt at 9180186
     - 0 (A), 0 (B)
     - 38,899 (A), 39,024 (B)
   * - closure runs 11 to 13: strong clock cells, hold repaired after routing
     - ``closure.rst``
     - GDS; slack, electrical and antenna of sign-off
     - +0.764 (A), +0.981 (B), sign-off
     - 0
     - +0.083 (A), +0.048 (B), sign-off
     - 8,835 (A), 7,548 (B), run 13 rebuilt at 026ece1; runs 11 and 12 have no
       commit of their own
     -
     -
   * - release run: make signoff and make views on commit cbf68c0
     - ``signoff_release.rst``
     - whole sign-off of both revisions, SIGNOFF PASS; own checks pass; views
       pass
     - +0.764 (A), +0.981 (B)
     - 0
     - +0.083 (A), +0.048 (B)
     - 8,835 (A), 7,548 (B)
     - 0 (A), 0 (B)
     - 39,257 (A), 38,785 (B)
   * - change 1 on the released layouts, trial runs and the release 1.1 run
     - ``eco1.rst``
     - metal-only change on both revisions; sign-off of each changed layout,
       SIGNOFF PASS
     - +0.762 (A), +0.984 (B), sign-off
     - 0
     - +0.083 (A), +0.048 (B), sign-off
     - 26 (A), 82 (B) over the reserved capacity after the incremental route
     - 0 (A), 0 (B)
     - 39,257 (A), 38,785 (B), no cell added, removed, moved or resized
   * - release 1.1 run: make signoff and make views on commit f614674
     - ``signoff_release_1_1.rst``
     - whole sign-off of both revisions and both changed layouts, SIGNOFF PASS
       on all four; own checks pass; views pass
     - +0.764 (A), +0.981 (B); +0.762, +0.984 with change 1
     - 0
     - +0.083 (A), +0.048 (B); the same with change 1
     - 8,835 (A), 7,548 (B); 26 and 82 with change 1
     - 0 (A), 0 (B); 0 and 0 with change 1
     - 39,257 (A), 38,785 (B)
   * - power breakdown of release 1.1, and release 1.2 beside it
     - ``power.rst``
     - no run of its own; the sign-off folders of both release runs
     -
     -
     -
     -
     -
     -
   * - rebuild of release 1.1 from its commit
     - ``release_rebuild.rst``
     - layouts of both revisions and both changed layouts; checksums equal the
       released ones
     -
     -
     -
     -
     -
     -
   * - release 1.2 run: make signoff and make views on commit 8048dee
     - ``signoff_release_1_2.rst``
     - whole sign-off of both revisions, SIGNOFF PASS; own checks pass; views
       pass
     - +0.843 (A), +0.793 (B), sign-off
     - 0
     - +0.092 (A), +0.103 (B), sign-off
     - 3,741 (A), 8,270 (B)
     - 0 (A), 0 (B)
     - 39,705 (A), 39,477 (B)
   * - release 1.3 run: make signoff and make views on commit b020cd3
     - ``signoff_release_1_3.rst``
     - release 1.2's layouts rebuilt to their checksums; whole sign-off of both
       revisions with the release 1.3 testbench, SIGNOFF PASS; own checks
       pass; views pass
     - +0.843 (A), +0.793 (B), sign-off
     - 0
     - +0.092 (A), +0.103 (B), sign-off
     - 3,741 (A), 8,270 (B)
     - 0 (A), 0 (B)
     - 39,705 (A), 39,477 (B)
   * - speed study: release 1.2's layouts at core periods of 12, 11.111 and 10 ns
     - ``speed_study.rst``
     - timing only, no layout; ss with sign-off's parasitics, hold at ff
     - -0.450 (A), -0.500 (B) at 12 ns; -2.390 (A), -2.440 (B) at 10 ns
     - -12.560 (A), -4.395 (B) at 12 ns; -709.571 (A), -744.280 (B) at 10 ns
     - +0.092 (A), +0.103 (B) at 10 ns
     -
     -
     -
   * - release 1.3 rebuilt from its commit (``make release-build RELEASE=1.3``)
     - ``grade_100.rst``
     - both layouts, equal to release 1.2's checksums
     -
     -
     -
     -
     -
     -
   * - release 2.0, placement guides judged at global route
     - ``grade_100.rst``
     - global route of both revisions, eight sets of guides
     - -0.42 to +0.29, flow's estimate
     - 0
     -
     - 6,042 to 12,966 (A), 6,810 to 82,410 (B), or stopped
     -
     -
   * - release 2.0 run: make signoff on commit 502176a
     - ``grade_100.rst``
     - whole sign-off of both revisions, SIGNOFF PASS on A, FAIL on B (slew, 3 pins); own clock check fails on both
     - +0.541 (A), +0.370 (B), sign-off
     - 0
     - +0.108 (A), +0.098 (B), sign-off
     - 8,750 (A), 7,592 (B)
     - 0 (A), 0 (B)
     - 40,347 (A), 40,465 (B)
   * - ECO on a copy of the 502176a run's routed B, and sign-off's timing and electrical checks on it
     - ``grade_100.rst``
     - one driver sized up, two nets routed again; timing and electrical pass but for the pending row then listed
     - +0.371 (B), sign-off
     - 0
     - +0.098 (B), sign-off
     -
     - 0
     -
   * - tree evening on a copy of the 502176a run's routed A (probe, not taken up)
     - ``grade_100.rst``
     - core skew 0.938 to 0.755 ns by the tool's measure
     - +0.32 to +0.17 (A), flow's extraction, core_clk
     - 0
     - +0.08 (A), flow's extraction, core_clk at ff
     -
     - 0 (router)
     -
   * - release 2.0 run: make signoff on commit 359d437
     - ``grade_100.rst``
     - whole sign-off of both revisions, SIGNOFF PASS on A and B; own clock check fails on both
     - +0.541 (A), +0.371 (B), sign-off
     - 0
     - +0.108 (A), +0.098 (B), sign-off
     - 8,750 (A), 7,592 (B)
     - 0 (A), 0 (B)
     - 40,347 (A), 40,465 (B)
   * - release 2.1, first layout on commit 07e44e8, sign-off's timing and electrical checks
     - ``repair_2_1.rst``
     - both revisions routed; crossing check fails on A (reset/core_rst_n)
     - +0.161 (A), +0.384 (B), sign-off
     - 0
     - +0.090 (A), +0.098 (B), sign-off
     -
     - 0 (router)
     -
   * - release 2.1 run: make signoff on commit 7e48fa8
     - ``repair_2_1.rst``
     - sign-off of A, SIGNOFF FAIL on mutants alone (24 of 30); B's sign-off unfinished, its timing and electrical checks pass on the same layout in a working folder; own clock check fails on both
     - +0.323 (A), +0.100 (B), sign-off
     - 0
     - +0.102 (A), +0.068 (B), sign-off
     - 6,627 (A), 11,511 (B)
     - 0 (A), 0 (B)
     - 40,749 (A), 41,893 (B)
   * - release 2.2 run: make signoff on commit a23fe59
     - ``repair_2_2.rst``
     - sign-off of both revisions, SIGNOFF OPEN on A and SIGNOFF FAIL on B, each on mutants alone (24 of 30); own clock check fails on both
     - +0.389 (A), +0.467 (B), sign-off
     - 0
     - +0.056 (A), +0.086 (B), sign-off
     - 8,680 (A), 9,737 (B)
     - 0 (A), 0 (B)
     - 40,011 (A), 40,290 (B)
   * - release 2.3 run: make signoff on commit b5bd952, B's sign-off on 20336c0
     - ``repair_2_3.rst``
     - sign-off of both revisions, SIGNOFF FAIL on A on the crossing check (an entry missing in the configuration; the check alone passes once added) with mutants open, SIGNOFF OPEN on B on mutants alone (24 of 30); own clock check fails on both
     - +0.505 (A), +0.446 (B), sign-off
     - 0
     - +0.096 (A), +0.092 (B), sign-off
     - 7,480 (A), 10,347 (B)
     - 0 (A), 0 (B)
     - 40,826 (A), 41,078 (B)
