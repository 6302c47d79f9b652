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
reader fenced east of the array), B's global route failed::

    [INFO GRT-9011] Tightest area (1062.6, 1035.0) (1090.2, 1062.6) um: 201% of what
      detailed routing can fill; 2.8% of the die is above 100%.
    [WARNING GRT-1285] 854 nets must cross the edge of the area from (317.4, 855.6)
      to (1566.3, 1035.0) um, but at these settings the router counts 630 tracks
      across it, so the route can't finish.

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
     - failed (GRT-1285), 16,058 in the last report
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

Results of run 3
----------------

The detailed route started from 5,242 violations and closed with none. Antenna
repair left no net or pin violation, with 249 diodes. The flow's static drop
estimate was 0.10% on each supply.

.. list-table:: Slack (ns) by group, flow estimates on the extracted layout
   :header-rows: 1

   * - Group
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``core_clk``
     - +0.900
     - +4.340
     - +0.530
     - +0.110
   * - ``link_clk``
     - +17.680
     - +19.460
     - +0.540
     - +0.140
   * - ``reg_clk``
     - +20.480
     - +22.050
     - +0.730
     - +0.170
   * - crossing bounds (``set_max_delay``)
     - +3.070
     - +4.410
     -
     -
   * - asynchronous (recovery, removal)
     - +2.040
     - +6.310
     - +1.090
     - +0.360

.. list-table:: Stage times, 8 threads, run 3
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid
     - 3
   * - global placement, repair, legal placement
     - 13
   * - clock tree and repair
     - 16
   * - global route, repair, antennas
     - 45
   * - detailed route
     - 61
   * - fill, final report, GDS
     - 21

Revision B has 38,407 placed cells without taps and fill: 9,223 registers,
15,740 logic cells, 10,268 repair buffers and inverters, 1,160 clock buffers,
inverters and gates, 1,759 other buffers and inverters, 249 antenna diodes and
the 8 macros.

What was not checked
--------------------

As for revision A, the flow times the functional mode only, with one extraction
for both corners.
