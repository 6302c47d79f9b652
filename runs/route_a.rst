Routing of revision A
=====================

Revision A was taken from its placement through the clock tree, repair, global
and detailed route, fill and GDS. The netlist is the synthesis at
``DESKEW_DEPTH`` 14 (26,885 cells, 9,223 registers). Four global routes decided
the floorplan guides, and each was judged at global route before the detailed
route was started. Every run used 8 threads.

.. image:: route_a.png
   :width: 600

Cause and fix
-------------

The first global route held back capacity by layer (0.6, 0.35, 0.2 and 0.15 on
met1 to met4) and overflowed by 14,745 tracks, most of it in the middle write
channel (rows 1 and 2) and in the column gap. The global router's log gave the
tightest area, from (1048.8, 924.6) to (1076.4, 952.2) um, at 139% of what
detailed routing can fill, with 1.6% of the die above 100%, and 145 route-tile
edges with more wires than free tracks.

The middle write channel is the only one that serves four write ports, so the
second run widened it by two route tiles (73.8 um, as far as the notch allows),
lowered met1's reserve to 0.45 and met3 and met4's to 0.1, and put soft
blockages over the channel mouths. It failed: 475 nets had to cross the edge of
the area from (1055.7, 952.2) to (1725.0, 1035.0) um, where the global router
counted 359 tracks at these settings.

The nets across that edge were not write buses. They were the read data of
banks 4, 6 and 7 and the raster reader's output FIFO: the placer had put the
reader at the middle of the array's east side, between the two read channels,
with 103 of its registers and the merge of the two read buses inside the middle
write channel under the east column. The third run fenced the reader east of
the array below the notch, beside its pins, and dropped the mouth blockages.
Overflow fell to 10,469 tracks and the detailed route closed with no violation
in 73 s.

Revision B failed its global route with the same settings, in the column gap
(see *Routing of revision B*). The soft blockage over the gap that cured it is
part of the shared floorplan, so the fourth run of A has it as well. Link-slice
cells, repair buffers and clock buffers then stay out of the gap, and A's
overflow fell again, with no gcell edge short of free tracks.

.. list-table:: Global route of revision A, against the reserved capacity
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Edges short of free tracks
     - Tightest area
     - Detailed route
   * - 1
     - channels 60 um, reserves 0.6, 0.35, 0.2, 0.15
     - 14,745
     - 145
     - 169% at (1,049, 925) um
     - not run
   * - 2
     - middle write channel 73.8 um, reserves 0.45, 0.35, 0.1, 0.1, mouth blockages
     - failed (too few tracks across an edge)
     - 465
     - 169% at (1,049, 925) um
     - not run
   * - 3
     - reader fenced east of the array, no mouth blockages
     - 10,469
     - 80
     - 132% at (1,049, 1,035) um
     - 0 violations, 73 s
   * - 4
     - soft blockage over the column gap
     - 7,031
     - 0
     - 132% at (1,159, 938) um
     - 0 violations, 47 s

Sign-off fixes and the final build
----------------------------------

The first whole sign-off of run 4 (see *Sign-off of revision A*) failed on slew
and on clock-pin slew, and both were mended in the flow:

* 578 pins over the 0.75 ns slew limit at the slow corner, 464 of them the scan
  enable pins of registers. ``scan_en`` and ``test_mode`` are held constant by
  case analysis in both modes, and the router's timer computes no slew on a
  constant net, so its repair never saw their long wires. They are now repaired
  with the case analysis lifted, before the clock tree and again after global
  route. A quick sign-off of the next run then found 4 pins over, on long nets
  that detoured in a channel: sign-off read 0.952 ns where the router's
  extraction gave 0.747 ns. The repair at global route now keeps 40% of the slew
  limit in hand.
* 545 clock pins over 150 ps at the typical corner (157.3 ps at worst), with the
  tree aimed at 0.25 ns at the slow corner. The aim is now 0.2 ns, and the quick
  sign-off passed every clock item.

The RTL then changed (each FIFO side is now reset by either domain's reset), so
the final build starts again from synthesis (26,897 cells). Its first route held
hold at the fast corner to only 0.020 ns on ``link_clk`` after a repair to 0.15
ns, so hold is now repaired to 0.25 ns. That took 5,005 hold buffers, against
132 at 0.15 ns.

.. list-table:: Runs after the first sign-off
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Detailed route
     - Slew misses (sign-off, slow)
     - Clock pins over 150 ps (typical)
     - Hold, fast, worst group (flow)
   * - 4
     - as above
     - 7,031
     - 0 violations
     - 578
     - 545
     - +0.120 ns
   * - 5
     - test controls repaired, 15% slew margin, tree at 0.2 ns
     - 7,514
     - 0 violations
     - 4
     - 0
     - +0.120 ns
   * - 6
     - new RTL, 40% slew margin
     - not kept
     - 0 violations
     - not run
     - not run
     - +0.020 ns
   * - 7
     - hold repaired to 0.25 ns
     - 3,027
     - 0 violations
     - see the sign-off record
     - see the sign-off record
     - +0.090 ns

Results of run 7
----------------

Antenna repair after global route and the router's own repair left no net or
pin violation, with 276 antenna diodes.

.. list-table:: Slack (ns) by group, flow estimates on the extracted layout of run 7
   :header-rows: 1

   * - Group
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``core_clk``
     - +0.380
     - +4.730
     - +0.620
     - +0.210
   * - ``link_clk``
     - +15.000
     - +17.440
     - +0.460
     - +0.090
   * - ``reg_clk``
     - +20.280
     - +21.810
     - +0.850
     - +0.220
   * - crossing bounds (``set_max_delay``)
     - +2.330
     - +4.490
     -
     -
   * - asynchronous (recovery, removal)
     - +2.690
     - +5.820
     - +0.860
     - +0.290

No group has a failing endpoint at either corner. These are the flow's own
figures in the functional mode, with the router's single extraction for both
corners. Sign-off's are in *Sign-off of revision A*.

.. list-table:: Stage times of run 7, 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid
     - 6
   * - first placement and scan stitch
     - 7
   * - global placement, repair, legal placement
     - 36
   * - clock tree, hold and setup repair
     - 39
   * - global route, repair, antennas
     - 18
   * - detailed route
     - 11
   * - fill, final report, GDS
     - 25

.. list-table:: Cells of run 7
   :header-rows: 1

   * - Kind
     - Count
   * - registers
     - 9,225
   * - logic
     - 15,593
   * - repair and hold buffers and inverters
     - 16,328
   * - clock buffers, inverters and gates
     - 1,227
   * - other buffers and inverters
     - 1,825
   * - antenna diodes
     - 276
   * - macros
     - 8
   * - placed cells without taps and fill
     - 44,482

Run 8
-----

Run 8 adds a buffer to every input port that repair left bare (``reg_rst_n``
had none in run 7) and starts from constraints changed since run 7. It routed
with no violation and 46,094 placed cells, but the flow's report shows 8 pins
over the slew limit at the slow corner (worst 0.91 ns) and two crossing bounds
(``set_max_delay``) missed by up to 0.280 ns (TNS -0.290 ns) at the slow
corner. Every clock group meets setup and hold at both corners, hold at the fast
corner by +0.070 ns on ``link_clk``.

What was not checked
--------------------

The flow times the functional mode only, so shift-mode hold is first seen at
sign-off. Its extraction is the router's, with one set of parasitics for both
corners. Run 6 was not signed off, and its global route was not kept.
