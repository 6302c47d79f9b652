Routing of revision B
=====================

Revision B was built from revision A's stitched netlist, with the same macro
places and the same west, south and east pins, on its lowered north edge. It
starts its own placement from that netlist and then takes the same stages as A.
The runs used 4 threads while A's flow or sign-off had the rest, and 8 for the
final build.

.. image:: route_b.png
   :width: 600

Cause and fix
-------------

With the settings of revision A's third run (middle write channel 73.8 um,
reader fenced east of the array), B's global route failed. The global router's log gave the tightest area, from
(1062.6, 1035.0) to (1090.2, 1062.6) um, at 201% of what detailed routing can
fill, with 2.8% of the die above 100%, and stopped because 854 nets had to cross
the edge of the area from (317.4, 855.6) to (1566.3, 1035.0) um, where it
counted 630 tracks at these settings.

Its congestion map differed from A's. Most of the overflow was vertical, in the
column gap from row 1 to row 3 (x 1,000 to 1,100 um), where A had little. The
strip that B gives up leaves less room north of the array, and the global placer
pushed what no longer fitted in the full west strip into the gap: 211 link-slice
cells, 426 repair buffers, 44 clock buffers and 357 other gates lay between the
columns, and 401 nets that span more than 200 um ran up and down it. A soft
blockage over the whole gap, from the bottom of row 0 to the top of row 3, keeps
the global placer out of it while legalization may still use it. The next
global route of B passed with 30 gcell edges short of free tracks, and with the
blockage in the shared floorplan, the build of both revisions routed clean.

.. list-table:: Global route of revision B, against the reserved capacity
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Edges short of free tracks
     - Tightest area
     - Detailed route
   * - 1
     - as revision A's run 3
     - failed (too few tracks across an edge), 16,058 in the last report
     - 1,563
     - 201% at (1,063, 1,035) um
     - not run
   * - 2
     - soft blockage over the column gap
     - 6,349
     - 30
     - 134% at (1,697, 966) um
     - not run
   * - 3
     - the same, in the joint build with revision A
     - 5,852
     - 14
     - 132% at (1,063, 994) um
     - 0 violations, 61 s

Sign-off fixes and the final build
----------------------------------

Revision B took the same flow fixes as revision A after A's first sign-off: the
test controls repaired with their case analysis lifted, a slew margin at global
route, and the clock trees aimed at 0.2 ns. Run 5 of B had a whole sign-off,
stopped before its last checks once the RTL and the constraints had changed
(see *Sign-off of revision B*). The final build, run 6, starts from the new
synthesis with 40% of the slew limit in hand at global route and hold repaired
to 0.25 ns, as in revision A's run 7.

.. list-table:: Runs after the first joint build
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Edges short of free tracks
     - Detailed route
   * - 4
     - test controls repaired, 15% slew margin
     - not kept
     - not kept
     - 0 violations
   * - 5
     - clock trees aimed at 0.2 ns
     - 5,563
     - 532
     - 0 violations, 3 min on 2 threads
   * - 6
     - new RTL, 40% slew margin, hold repaired to 0.25 ns
     - 4,628
     - 0
     - 0 violations

Results of run 6
----------------

Antenna repair left no net or pin violation, with 198 antenna diodes. The hold
repair to 0.25 ns took 4,752 hold buffers.

.. list-table:: Slack (ns) by group, flow estimates on the extracted layout of run 6
   :header-rows: 1

   * - Group
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``core_clk``
     - +0.660
     - +4.800
     - +0.690
     - +0.230
   * - ``link_clk``
     - +14.840
     - +17.340
     - +0.290
     - +0.040
   * - ``reg_clk``
     - +20.260
     - +21.970
     - +0.940
     - +0.250
   * - crossing bounds (``set_max_delay``)
     - +1.620
     - +4.380
     -
     -
   * - asynchronous (recovery, removal)
     - +2.270
     - +5.620
     - +1.080
     - +0.360

.. list-table:: Stage times of run 6, 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid
     - 6
   * - global placement, repair, legal placement
     - 19
   * - clock tree, hold and setup repair
     - 33
   * - global route, repair, antennas
     - 18
   * - detailed route
     - 11
   * - fill, final report, GDS
     - 21

Revision B has 43,971 placed cells without taps and fill: 9,225 registers,
15,569 logic cells, 15,923 repair and hold buffers and inverters, 1,218 clock
buffers, inverters and gates, 1,830 other buffers and inverters, 198 antenna
diodes and the 8 macros.

Run 7
-----

Run 7 adds the port-buffer step (no port of B needed one) and starts from the
constraints changed since run 6. It routed with no violation and 43,379 placed
cells, with 170 gcell edges short of free tracks at global route, no slew miss
in the flow's report, and positive slack in every group at both corners.

What was not checked
--------------------

As for revision A, the flow times the functional mode only, with one extraction
for both corners.
