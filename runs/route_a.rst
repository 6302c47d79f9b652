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
channel (rows 1 and 2) and in the column gap::

    [INFO GRT-9011] Tightest area (1048.8, 924.6) (1076.4, 952.2) um: 139% of what
      detailed routing can fill; 1.6% of the die is above 100%.
    [WARNING GRT-9014] 145 gcell edges have more wires than free tracks.

The middle write channel is the only one that serves four write ports, so the
second run widened it by two route tiles (73.8 um, as far as the notch allows),
lowered met1's reserve to 0.45 and met3 and met4's to 0.1, and put soft
blockages over the channel mouths. It failed::

    [WARNING GRT-1285] 475 nets must cross the edge of the area from (1055.7, 952.2)
      to (1725.0, 1035.0) um, but at these settings the router counts 359 tracks
      across it, so the route can't finish.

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
     - failed (GRT-1285)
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

Results of run 4
----------------

The antenna repair after global route found 422 violations on the third run and
cured them with diodes, repeaters and gates; the detailed route's own repair left
none (``check_antennas``: 0 net and 0 pin violations). The layout holds 252
antenna diodes. The flow's static drop estimate, fed over every met5 strap, was
0.10% on each supply.

.. list-table:: Slack (ns) by group, flow estimates on the extracted layout
   :header-rows: 1

   * - Group
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``core_clk``
     - +0.690
     - +4.790
     - +0.600
     - +0.140
   * - ``link_clk``
     - +17.510
     - +19.440
     - +0.520
     - +0.120
   * - ``reg_clk``
     - +20.160
     - +21.930
     - +0.780
     - +0.190
   * - crossing bounds (``set_max_delay``)
     - +3.120
     - +4.420
     -
     -
   * - asynchronous (recovery, removal)
     - +4.030
     - +6.300
     - +1.290
     - +0.490

No group has a failing endpoint at either corner. These are the flow's own
figures in the functional mode, with the router's single extraction for both
corners; sign-off's are in *Sign-off of revision A*.

.. list-table:: Stage times, 8 threads, run 4
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid
     - 4
   * - first placement and scan stitch
     - 5
   * - global placement, repair, legal placement
     - 16
   * - clock tree and repair
     - 16
   * - global route, repair, antennas
     - 17
   * - detailed route
     - 47
   * - fill, final report, GDS
     - 19

.. list-table:: Cells of run 4
   :header-rows: 1

   * - Kind
     - Count
   * - registers
     - 9,223
   * - logic
     - 15,700
   * - repair buffers and inverters
     - 10,771
   * - clock buffers, inverters and gates
     - 1,005
   * - other buffers and inverters
     - 1,816
   * - antenna diodes
     - 252
   * - macros
     - 8
   * - placed cells without taps and fill
     - 38,775

What was not checked
--------------------

The flow times the functional mode only, so shift-mode hold is first seen at
sign-off. Its extraction is the router's, with one set of parasitics for both
corners.
