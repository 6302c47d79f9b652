First synthesis
===============

The RTL at commit ``7e2ebe8`` was synthesized flat at the slow corner
(ss_100C_1v60, SRAM typical view) with ``make synth``, constraints at commit
``4df3734``, for every even ``DESKEW_DEPTH`` from 8 to 24. Registers keep their
names and polarity, and the 256 clock gates of the FIFO entries stay as
instantiated. A run takes 4 to 7 s on 8 threads (7.7 s of CPU and 314 MB at
depth 16). The netlist at depth 16 was proved equal to the RTL.

Cell counts
-----------

Cells are standard cells without the eight SRAMs. Logic cells leave out
buffers and ties; synthesis leaves every buffer tree to layout, so the only
cells left out are the 12 ties. The placed figures come from the layout flow's
own scripts run on each netlist with outline B's configuration, without scan
stitching, through legal placement and then clock tree synthesis with its setup
and hold repair. They count every cell but taps and SRAMs.

.. list-table:: Synthesis and placement by depth
   :header-rows: 1

   * - Depth
     - Cells
     - Logic cells
     - Registers (core, link, reg)
     - Cell area (um2)
     - Placed
     - After clock tree
     - Taps
   * - 8
     - 23,004
     - 22,992
     - 7,367 (3,452, 3,860, 63)
     - 280,727
     -
     -
     -
   * - 10
     - 24,847
     - 24,835
     - 8,071 (3,516, 4,500, 63)
     - 304,451
     - 33,799
     - 35,112
     - 40,513
   * - 12
     - 25,761
     - 25,749
     - 8,647 (3,516, 5,076, 63)
     - 319,236
     - 35,021
     - 36,435
     - 41,124
   * - 14
     - 26,876
     - 26,864
     - 9,223 (3,516, 5,652, 63)
     - 335,229
     - 36,920
     - 38,050
     - 41,329
   * - 16
     - 27,548
     - 27,536
     - 9,799 (3,516, 6,228, 63)
     - 348,060
     - 38,292
     - 40,201
     - 41,593
   * - 18
     - 29,981
     - 29,969
     - 10,503 (3,580, 6,868, 63)
     - 373,419
     - 40,893
     - 42,146
     - 42,614
   * - 20
     - 30,984
     - 30,972
     - 11,079 (3,580, 7,444, 63)
     - 388,448
     -
     -
     -
   * - 22
     - 32,279
     - 32,267
     - 11,655 (3,580, 8,020, 63)
     - 405,479
     -
     -
     -
   * - 24
     - 33,306
     - 33,294
     - 12,231 (3,580, 8,596, 63)
     - 418,789
     -
     -
     -

Each FIFO word adds 288 link registers and about 640 synthesized cells; after
the clock tree it adds about 880 cells. Layout adds 41% to 46% to the
synthesized count, mostly buffer and inverter trees on the 298 nets that drive
many register pins, plus 820 to 980 hold buffers. Outline A's placement at
depth 16 (run record Placement of revision A) had 38,433 cells without taps,
against 38,292 here.

Depth 14 comes nearest 38,000 after the clock tree (38,050). Depth 12 gives
36,435, and depth 16 gives 40,201. With the eleven scan chains of commit
``9f3f627``, depth 14 shares out as six link chains of 942 registers, four core
chains of 879 and one of 63, all within 1,100; depth 16 fits too (six of 1,038),
and depth 18 would need twelve chains. At ``9f3f627`` depth 16 synthesizes to
27,655 cells, the eleventh tie and a new draw of the logic.

Taps are not in the counts. They fill the empty rows of a core sized by the
SRAMs, about 41,000 on outline B and 47,700 on outline A, and with them no depth
comes near 38,000. Routing repair is not included.

Reset flag crossing
-------------------

Commit ``7e2ebe8`` lets each reset synchronizer clear the other domain's reset
flag at once. That clear had no bound, so synthesis timed it as a synchronous
path from ``core_clk`` into ``link_clk`` and reported ``link_clk`` missed by
2.67 ns at every depth. Its latest path ran from
``u_core_reset_sync.u_sync.sync_q`` to the reset pin of
``u_core_running_sync.u_sync.sync_q``, and the synthesis relaxed the whole link
clock to build against it. The constraints now bound each clear to one period of the receiving clock,
with no hold check (``4df3734``).

.. list-table:: Depth 16 before and after the bound
   :header-rows: 1

   * - Constraints
     - Cells
     - Estimated slack
   * - ``3f11e04``
     - 27,904
     - link_clk missed by 2.67 ns
   * - ``4df3734``
     - 27,548
     - core_clk met with 0.19 ns

Checks
------

- Equivalence of the depth 16 netlist with the RTL: pass (exit 0, 7 s). A copy
  with one ``nand2_1`` changed to ``nor2_1`` failed (exit 1).
- Equivalence of outline A's netlists at depth 12, stitched (ten chains) and
  placed, with ``scan_en`` held at 0 and ``scan_out`` taken off: pass, 7 s each.
- Constraints: ``check_setup`` is clean in both modes on the synthesized
  netlist, and every path between two clocks falls under a bound (114, 33, 686
  and 513 endpoints from core to link, core to reg, link to core and reg to
  core in ``func``). The early sign-off run on a stitched netlist and on outline
  A's placed DEF at depth 12 passed sdc, constrained and exceptions once the
  configuration named the port driver, load and shift budgets.
- The SRAM's 0.04 ns pin slew limit leaves the netlist byte for byte the same,
  so synthesis reads the kit's view.
- The RTL passes lint under the chip rules, with no latch and no loop.

Not checked
-----------

Slack here is the synthesis estimate with ideal clocks; it rests on the SRAM's
typical view and is an estimate. No routing, routing repair or timing at the
fast corner was run for these counts, and outline A was placed only at depth 12.

Choice of depth
---------------

The planned size of about 38,000 placed cells counts clock-tree and repair
buffers but not taps. Depth 14 comes nearest, at 38,050 cells after the clock
tree, against 36,435 at depth 12 and 40,201 at depth 16. ``DESKEW_DEPTH`` is
therefore set to 14 in the RTL, before the skew tests are final, which makes the
tolerated skew 10 words. The planned size needs no correction. Taps (about 41,000
on outline B and 47,700 on outline A) are left out of the count, as sign-off
leaves them out of its placed cells.
