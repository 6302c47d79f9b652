Placement of revision A
=======================

First run of the floorplan and placement flow on a real netlist, synthesized
from the RTL before freeze (27,904 cells, 9,799 registers, 348,395 um2 of cells,
``DESKEW_DEPTH`` 16). Revision A ran through legal placement and revision B
through its floorplan, from the stitched netlist of A. Constraints were
``constraints/roa_func.sdc`` as of its reset-flag crossing bounds.

.. image:: place_a.png
   :width: 600

The link slices fill the west strip, the CDS and crossbar logic spreads into
the channels and the column gap, and the reader sits at mid-height on the east
side below the notch. The region east of the array is nearly empty at this RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (A)
     - 2,787.60 x 2,535.04 um, notch from (1,811.94, 1,520.48) um
   * - Die (B)
     - 2,787.60 x 2,257.60 um, strip 277.44 um deep
   * - Starting utilization
     - 44.00% (A), 48.00% (B)
   * - Placed utilization (cells, taps and macros over the L core)
     - 47.1% (A)
   * - Placed cells without taps
     - 38,433
   * - Scan chains
     - 6 x 1,038 (``link_clk``), 3 x 1,170 (``core_clk``), 1 x 63 (``reg_clk``)
   * - Floorplan check
     - pass (A placed, B floorplan against A's pins); self-test 9 passed, 0 failed
   * - Early sign-off on the placed DEF
     - lock, constrained, exceptions and placement (taps) pass; sdc fails on port
       drivers and loads that the sign-off configuration does not list yet

.. list-table:: Setup at the slow corner after placement (ideal clocks, estimated wires)
   :header-rows: 1

   * - Path group
     - Endpoints
     - WNS (ns)
     - TNS (ns)
   * - ``core_clk``
     - 8,055
     - +1.142
     - 0
   * - ``link_clk``
     - 12,592
     - +18.959
     - 0
   * - ``reg_clk``
     - 181
     - +20.009
     - 0
   * - pointer crossings (``set_max_delay`` 5 ns)
     - 1,367
     - +3.385
     - 0
   * - asynchronous (recovery)
     - 3,960
     - +5.656
     - 0

The worst ``core_clk`` paths run in the CDS subtractor, from ``offset_q`` to
``base_q`` of links 4 and 6: 13 full adders in a ripple chain at about 0.76 ns
each, 11.11 ns of arrival against 12.26 ns required. The plan splits the CDS
when placement shows less than 1 ns of slack, and this path is 0.14 ns above
that with ideal clocks and no routing yet::

    Startpoint: g_link[4].u_cds.offset_q[0]$_DFFE_PP0P_
    Endpoint: g_link[4].u_cds.base_q[15]$_DFFE_PP0P_
         1    0.006    0.128    0.765    2.213 v _24358_/COUT (sky130_fd_sc_hd__fa_2)
         ...
         3    0.010    0.149    0.793    9.374 v _24375_/COUT (sky130_fd_sc_hd__fa_2)
                                        11.113   data arrival time
                                         1.142   slack (MET)

Stage times on 8 threads: scan swap 5 s, floorplan 5 s (2.6 s of it the first
stage), first placement and stitch 5.6 s, timing-driven global placement 10 s,
repair 2.5 s, legal placement 3.1 s. With the floorplan check and its self-test,
revision B's floorplan and the picture, the make run took 1 min 40 s; the early
sign-off run took 2 min.

Scan swap moved ahead of the flow
---------------------------------

The flops were first swapped in the floorplan stage's hook. The flow reads the
constraints into every stage before its hooks, and the exceptions name
registers as instances, so every exception on a swapped register was dropped
when its instance was replaced. On this netlist the timer dropped 15 exceptions,
among them the bound of every FIFO entry to one core period (its last register,
``g_link[9].u_fifo.entry_q[9][9]``, was gone), and the constraints that the
floorplan wrote back left out 12.

The swap now runs on the synthesized netlist before the flow, which then reads
the constraints onto the scan flops, and the flow stops on any constraint that
names a missing or removed object.

Chains over 1,100 flops
-----------------------

With ten ports and domains of 6,228, 3,508 and 63 flops, the best sharing gives
three ``core_clk`` chains of 1,170. The stitch now aims at 1,100 and stops at
1,210. Reaching 1,100 needs either an eleventh chain or fewer core flops.

Congestion
----------

A global route of the placed design (met1 to met4, 10% of met2 to met4 held
back) overflowed on 2.3% of the die, at worst 188% of capacity at (1,063, 925)
um, in the column gap beside rows 1 and 2 and in the middle write channel under
the east column. Widening only the column gap to 100 um (and moving the west
column 40 um west) halved the overflow. Single placements vary, so these are
indications:

.. list-table:: Global route after placement, one run each
   :header-rows: 1

   * - Column gap, channels (um)
     - Overflowed tracks
     - Worst area
   * - 60, 60 60 60 60
     - 3,310
     - 188%, column gap
   * - 60, 60 60 60 60, soft blockage over the gap
     - 2,948
     - 209%, middle write channel mouth
   * - 100, 60 60 60 60
     - 1,779
     - 134%, read channel under the west column
   * - 60, 60 60 100 60
     - 2,680
     - 135%, west strip
   * - 100, 60 60 100 60
     - 1,618
     - 132%, upper read channel

The architecture fixes the gap at 60 um, so it is left there. The widths are to
be set from the congestion map of the frozen netlist.

Not checked
-----------

No clock tree, routing, hold or IR drop was run. Timing uses ideal clocks and
placement estimates of the wires.
