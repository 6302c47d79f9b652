Floorplan and clocking
======================

The block is an L: a rectangle about 1.1 times as wide as it is tall, with the
north-east corner (35% of the width by 40% of the height) left to the panel's
gate-driver timing generator. The eight SRAMs stand in two columns of four west
of that notch, on the south edge of the core. The 16 link slices fill the strip
west of the array, beside their pins. The raster reader sits east of the array
below the notch, and the register port north of the array.
Revision B gives up a strip along the north edge west of the notch and keeps
everything else in place.

The figures below are those of the first placement run (see the run record
*Placement of revision A*), on a netlist of 27,904 cells synthesized before RTL
freeze. Until the freeze the outline followed the synthesized area. Since then
it is kept, so that every later netlist, release 2.0's included, is placed in
the released outline with the released pins and macro places (see Outline).

Outline
-------

The instance area A is the eight macros plus the synthesized standard cells,
before scan, taps and repair. The starting utilization is A over the area of the
L-shaped core, 44% in revision A. With a die of width W and height H = W / 1.1,
the notch takes 0.35 W by 0.40 H, and the core sits inside the die by a margin of
10.12 um (22 sites) on the west and east and 10.88 um (four rows) on the south
and north. The core then has the area

    (W - 20.24) (H - 21.76) - 0.14 W H = A / 0.44

which fixes H. The script ``flow/outline.py`` solves it, rounds
H and the notch height to whole rows (2.72 um) and W and the notch width to
whole sites (0.46 um), so that every edge of the core lies on the placement
grid. The margin gives the pins room and keeps the rails off the die edge.

The standard-cell area in A is the synthesized area at RTL freeze, 335,016.3
um2, which the script holds as a constant. A later netlist, such as release
2.0's with the added registers and clock gates of the 100 MHz grade, therefore
gets the same outline, and only its own fill of the core changes. The script
prints that fill for both revisions beside the outline, and the floorplan check
holds the starting utilization computed from the frozen area and prints the
netlist's own.

.. list-table:: Outline of the first placement run
   :header-rows: 1

   * - Quantity
     - Revision A
     - Revision B
   * - Synthesized cells
     - 27,904 cells, 348,395 um2
     - same netlist
   * - Macros
     - 8 x 683.10 x 416.54 um = 2,276,308 um2
     - same
   * - Instance area A
     - 2,624,703 um2
     - same
   * - Die box
     - 2,787.60 x 2,535.04 um (1.100 : 1)
     - 2,787.60 x 2,257.60 um
   * - Notch, from the die's north-east corner
     - x from 1,811.94 um, y from 1,520.48 um (975.66 x 1,014.56 um, 35.0% x 40.0%)
     - x from 1,811.94 um, y from 1,520.48 um to the north edge
   * - Core
     - die inset by 10.12 um (x) and 10.88 um (y), 5,965,285 um2
     - 5,468,196 um2
   * - Starting utilization
     - 44.00%
     - 48.00%
   * - North-strip depth
     -
     - 277.44 um

The notch is outside the die polygon, so it holds no rows. Placement and
routing blockages on met1 to met5 cover it as well, and pins never go on its
edges.

Revision B
----------

Revision B removes a strip along the north edge west of the notch, of area
A / 0.44 - A / 0.48. Because the strip spans the core west of the notch, its
depth is that area over the core's width there (1,791.70 um), rounded to whole
rows: 277.44 um. The north edge of the west part moves down to y = 2,257.60 um,
which is then also the top of the notch. Macros, rows below the new edge, and the
west, south and east pins keep their exact places. The north pins keep their x
positions and order on the new edge.

West pins therefore stay below revision B's north edge in both revisions. The
highest link pin sits at y = 2,178.38 um.

Macro array
-----------

Bank k is placed in row k / 2 (from the south) and column k mod 2 (west, east).
The macro is found by its master and its bank is taken from the instance name,
so a renamed instance stops the flow. The unrotated SRAM has its write port
(port 0) on the south long edge and its read port (port 1) on the north long
edge. Rows alternate R0, MX, R0, MX, so the channels from the south are: write
(row 0), read (rows 0 and 1), write (rows 1 and 2), read (rows 2 and 3), and the
write channel of row 3 opens into the region north of the array.

.. list-table:: Array of the first placement run
   :header-rows: 1

   * - Row
     - Banks (west, east)
     - Orientation
     - Lower-left y (um)
     - Channel below (um)
   * - 0
     - 0, 1
     - R0
     - 67.96
     - 57.08 (south write channel, from the core edge)
   * - 1
     - 2, 3
     - MX
     - 544.06
     - 59.56 (read)
   * - 2
     - 4, 5
     - R0
     - 1,020.16
     - 59.56 (write)
   * - 3
     - 6, 7
     - MX
     - 1,496.26
     - 59.56 (read)

The columns start at x = 315.56 um and 1,058.46 um, a 59.80 um gap, and the
array ends 60.26 um west of the core's notch edge, which leaves a channel for the
upper read bus to turn south. Both read channels lie below the notch
(y = 1,520.48 um). The west strip between the core edge and the array is 305 um
wide.

The array's east edge, the column gap and the four channels are set in
``flow/outline.py``. Channels start at 60 um and are then set from the global
route's congestion map. Each row is moved to put its top edge 1.5 um above a
line of the 6.9 um global-route tiles, a placement with which columns of these
SRAMs are known to route. This is why the channels read 57 to 60 um.
Every macro lies on the 5 nm manufacturing grid and is fixed.

The middle write channel (rows 1 and 2) is set to 73.8 um, two route tiles
wider than the others, because it is the only channel that serves four write
ports and it lies beside the crossbar. The congestion map of the first routed
run had most of its horizontal overflow there (see the run record *Routing of
revision A*). The widening is bounded by the notch: the upper read channel must
stay below it, and the outline script stops if row 3 starts above the notch
corner. With the routed netlist, rows start at y = 67.96, 544.06, 1,033.96 and
1,510.06 um, so the channels read 57.08, 59.56, 73.36 and 59.56 um, and the
notch corner is at y = 1,515.04 um.

Placement guides
----------------

These guides hold in both revisions. The first two are set in
``flow/floorplan.tcl``.

* The raster reader (every instance under ``u_reader``) is held in a region
  east of the array and below the notch, beside its AXI4-Stream pins, during
  global placement. Left free, the placer draws it to the middle of the array's
  east side, between the two read channels, and its registers and the merge of
  the two read buses then fill the middle write channel under the east column.
  ``flow/resize_pre.tcl`` releases the region after global placement: the
  reader's cells keep their places, and repair and clock buffers may then stay
  beside them. While the region stood to the end, every legalization moved each
  cell outside its group out of the region, so the reader's repair and clock
  buffers and the port cells of the east pins ended up to 980 um west of it.
* A soft placement blockage covers the column gap from the bottom of row 0 to
  the top of row 3. The global placer keeps cells out of it, while legalization
  and repair may still use it. Without it, link-slice cells, repair buffers and
  clock buffers that spill from the full west strip crowd the gap, and in
  revision B its vertical capacity ran out (see *Routing of revision B*).
* The 256 SRAM read capture flops are put at the nearest row point to their
  macro's ``dout1`` pins once the macros are placed, and held there through
  global placement (``flow/capture_flops.tcl``), so that the bus logic is placed
  around them. The read data leaves the macro half a cycle after its clock, and
  the macro drives at most 27.6 fF. Left to the placer, the flops of a bank spread
  along the read channel and repair put up to 11 buffers between a pin and its
  flop.
The capture flops are released after global placement, before repair,
together with the reader's region.

Release 2.0 tried three more guides, and took each out again because it made
global routing worse; the run record *Release 2.0: the 100 MHz grade* gives the
figures. Holding the line sequencer's registers at mid-height of the west
strip, beside links 7 and 8 (finding G3 of the review of release 2.0), took
the room of the crossbar at the mouth of the middle write channel or of the
links' own logic, and global routing of revision B stopped on nets across the
array's channels. Narrowing the reader's region to the array's side, and
holding the register file north of the array, each raised the overflow of
revision A. The pop path that finding G3 is about meets timing on both
revisions with the sequencer where the placer puts it (see *Design review*).

Port cells
----------

Each signal port has one cell of its own: the buffer or inverter that alone
loads an input, or alone drives an output (clock ports excepted, which the tree
builder drives). ``flow/resize_pre.tcl`` puts each at the row point nearest its
pin after global placement, before repair, and keeps the port nets from later
repair, so that no hold delay or removed buffer moves it away again. Repair then
drives the long wire to the logic from inside the block. The reason is the
timing model: its input pin is one capacitance, so a driver outside sees a long
pin wire as a lumped load where flat timing sees its resistance shield it. With
the placer's positions, up to 990 um of wire lay between a pin and its cell, and
the model read hold up to 24.9 ps better than flat timing at the slow corner.
A buffer-inverter (``bufinv``) that the placer put on a port net is accepted as
its port cell.

Rows are cut 4 um around each macro, and pieces of rows narrower or lower than
14 um are dropped, because the tap cells leave such pieces without a tap. No such
piece occurs with 60 um channels. Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are
placed in a checkerboard, 27.6 um apart along each row and shifted by half that
from row to row, so every cell is within the kit's 15 um of a tap.

Pins
----

Each interface is placed on its edge by ``flow/pins.tcl``. Signal pins are on
met2 (south and north) and met3 (west and east). Met5 carries no signal.

.. list-table:: Pins of the first placement run
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - ``link_data[255:0]``
     - west, met3
     - 16 groups, one per link, centred 137.24 um apart from y = 99.50 um; link 0
       southmost, bit 0 lowest, bits 2.72 um apart (y 79.22 to 2,178.38 um)
   * - ``m_axis_*``
     - east, met3, below the notch
     - ``tready``, ``tvalid``, ``tlast``, ``tuser``, then ``tdata[0]`` to
       ``tdata[63]`` from y = 668.10 um up, 2.72 um apart, centred on the east
       edge below the notch
   * - register port
     - north, met2, west of the notch
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``,
       ``reg_ack`` from x = 925.29 um east, 2.76 um apart, centred over the array
   * - ``link_clk``, ``link_rst_n``
     - south, met2
     - x = 40.25 and 49.91 um, at the south-west corner
   * - ``scan_en``, ``test_mode``
     - south, met2
     - x = 1,023.73 and 1,033.39 um, below the column gap
   * - ``reg_clk``, ``reg_rst_n``
     - south, met2
     - x = 1,771.69 and 1,781.35 um, below the channel east of the array
   * - ``core_clk``, ``core_rst_n``
     - south, met2
     - x = 1,831.49 and 1,841.61 um, between the array and the reader
   * - ``scan_in[i]``, ``scan_out[i]``
     - south, met2
     - eleven pairs 2.76 um apart, spread evenly from x = 219 to 2,568 um

Power grid
----------

The grid has two nets, ``VDD`` and ``VSS``, which also reach the SRAMs'
``vccd1`` and ``vssd1``.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Where
   * - met1
     - horizontal
     - 0.48 um
     - every row
     - rails on the rows
   * - met4
     - vertical
     - 1.60 um
     - 27.14 um, VSS at x = 23.69 um, VDD 13.57 um east of it
     - over the standard-cell areas, the column gap and the channels, stopping
       about 2 um short of each macro
   * - met5
     - horizontal
     - 1.60 um
     - 27.20 um, VSS at y = 24.48 um, VDD 13.60 um north of it
     - across the whole block, over every SRAM, to the die edges

The SRAM rings sit behind an obstruction on met3 and met4, so only met5 reaches
them: every met5 strap that crosses an SRAM drops vias onto its vertical met4
ring stripes (``vssd1`` at 1.36 um and 680.00 um, ``vccd1`` at 4.76 um and
676.60 um from the macro's west edge). Met4 straps meet the rails and the met5
straps over the cell areas.

The met5 straps are the chip grid's, drawn in the block, and they are the
block's supply pins. Integration assumes a chip grid of horizontal met5 straps
1.6 um wide, VSS and VDD alternating 13.6 um apart (27.2 um per net), placed so
that the block's VSS straps fall on y = 24.48 + 27.2 k um in block coordinates.
Sign-off feeds the straps at the block edges, where the chip grid continues:
each met5 strap gets a source 1 um inside each of its two ends, at the west
edge and at the east edge or the notch. The sign-off configurations list these
points, which follow the strap positions above and the die of the current
netlist.

Clocks
------

Every clock enters on the south edge. Each has its own tree, built after
placement with a skew bound of 0.15 ns and a slew aim of 0.2 ns at the slow
corner. A bound of 0.25 ns left revision B's routed ``core_clk`` tree with
0.485 ns between its earliest SRAM clock pin and its latest register. The
bound keeps the tree builder from spending skew on data paths, which
would move the port registers away from the mean arrival that the port budgets
count from. The trees are built from strong clock cells only (``clkbuf_8``,
``clkbuf_16``, ``clkinv_8`` and ``clkinv_16``). Routed clock wires carry up to
1.6 times the load that the tree builder estimates, and weak delay cells that it
had used to balance a branch (``clkbuf_2``, ``clkbuf_4``) slowed by 0.33 ns once
routed: revision A's ``core_clk`` tree then read 0.463 ns of skew and 4.02 ns of
insertion at the slow corner in one build, over its 0.40 ns and 4.0 ns targets
of the 75 MHz grade (run record *Closure*, Clock trees). Branches behind the
FIFO entry clock gates and the SRAM port gates are balanced against the rest of the tree: the tree
builder counts the delay of each gate into the arrival at the pins behind it,
so the SRAM clock pins, not the gate inputs, are balanced to the registers.
Sign-off holds the port registers and macros to their skew limits.

From release 2.0 the trees are built without the non-default rule on
their trunks, and with leaves of up to 32 sinks within 120 um
(``flow/layout.mk``). The router's extraction read the trunks that the rule drew
at twice the spacing at 0.76 to 0.86 of sign-off's capacitance, so the flow
sized and repaired a tree that sign-off then read slower. At the default
spacing the two agree within 2%, and sign-off reads the same capacitance per
micron either way. The larger leaves take one level out of the core tree,
which must reach the far corner of the die within the own clock check's 3.0 ns
insertion bound of the 100 MHz grade at the slow corner.

After the tree the constraints are read again with the tree marked as built, so
every port delay counts from the mean arrival at its registers. Setup and hold
are then repaired at the slow and fast corners together, with margins of 0.1 ns
for setup and hold. After detailed routing the flow extracts the layout with the
kit's rules and repairs slew, setup and hold again on that extraction (see
Repair margins in *Constraints*).

From release 2.0 the finish starts with an ECO on the routed layout
(``flow/eco.tcl``), where the flow would otherwise only copy it to the final
report's input. It extracts the layout with the kit's rules as sign-off does,
lists the pins over a slew aim 15% under the 0.75 ns limit at either corner,
with the test controls' case analysis lifted, and sizes up the driver of each
such net to the weakest cell of its kind that brings the net under the aim, on
the same parasitics. Only the resized cells move, the others are held in place,
and only the nets on their pins are routed again, incrementally; antenna
repair, fillers and the supply connections follow, and the stage reports the
misses and the slack table again. Clock nets are left to the tree, whose balance
a resized tree cell would move. In release 2.0's release run the repair after
routing had left one net of revision B at 0.80 ns on the kit's extraction and
0.843 ns in sign-off (``roa_b``, electrical). On a copy of that routed layout
the ECO sized its driver from ``buf_6`` to ``buf_12`` and routed two nets again
in 17 seconds, with no routing violation; sign-off's timing and electrical
checks then passed on B. On revision A it found no pin over the aim and left
the layout as it was.

The nets of ``scan_en`` and ``test_mode``, which are held constant by case
analysis in both modes and so left alone by ordinary repair, get their own
buffer trees before the clock tree is built.

.. list-table:: Clock trees of the release 1.2 run (slow corner, as built by the tree builder, before routing)
   :header-rows: 1

   * - Clock
     - Entry
     - Sinks
     - Latency A (ns)
     - Skew A (ps)
     - Latency B (ns)
     - Skew B (ps)
   * - ``link_clk``
     - south-west corner
     - 5,652 (with 224 clock gates)
     - 3.23 to 3.31
     - 88
     - 2.61 to 2.68
     - 70
   * - ``core_clk``
     - between the array and the reader
     - 3,542 (16 SRAM clock pins behind their port gates)
     - 2.80 to 2.87
     - 73
     - 3.03 to 3.09
     - 61
   * - ``reg_clk``
     - west of ``core_clk``, below the channel beside the notch
     - 63
     - 1.65 to 1.66
     - 2
     - 1.92 to 1.94
     - 19

The figures are the tree builder's own, from the tree step's log of each
revision. The routed tree is what the own clock check and sign-off judge. In
the release 1.2 run every SRAM port gate stood 6.6 to 9.4 um from its macro pin
and took ``sdlclkp_2`` in both revisions, and the own check read the SRAM clock
pins of ``core_clk`` within the registers' spread at every corner.

The routed trees and their skew at every corner are in *Verification*, section
Checks of the routed layout.

The SRAM clock pins ``clk0`` are on each macro's west edge and ``clk1`` on its
read edge near the east end. Each has a diode beside it, and the nets into them
are routed on met1 to met3 (run record *Closure*, Antennas).

SRAM port clocks
~~~~~~~~~~~~~~~~

The macro's view charges 13.8 pJ on every edge of ``clk0`` and ``clk1``,
whether the port is selected or not. With both ports of all eight banks on the
free-running core clock, that was 33.1 mW of the 67.7 mW that the cells and
macros drew in the workload run of release 1.1 on revision A (run record
*Power*). From release 1.2 each port is clocked through a clock gate of its
own (``u_write_gate`` and ``u_read_gate`` in each ``roa_sram_512x32``), which
passes:

* the edge at which the port samples an access: port 0 on the registered write
  enable, port 1 on the read enable;
* the edge after every such edge;
* every edge while the core reset is asserted.

The macro stores the select at the rising edge and drives the wordline from the
inverted clock and that stored select. A clock that stopped low after an access
would therefore hold the accessed row open until the port's next access, and a
write on port 0 could then meet port 1's open row. The edge after each access
loads a deselect, as the free-running clock did, and the open gates during
reset leave every macro deselected from power-up. An assertion in the wrapper
checks in every simulation that each selected edge of a port is followed by
another edge of that port. In ``test_mode`` both ports stay deselected, and in
scan shift ``scan_en`` holds the gates open.

The gate enables take the same edges as the selects, so the read-capture
registers take the data at the same edge as before and the line latency stays
at 5 cycles.

The flow puts each port gate at the nearest row point to its macro pin, after
global placement, so that the gate drives only a few micrometres of wire. Once
the tree is built, each gate is given the smallest drive
(``sdlclkp_1``, ``_2`` or ``_4``) whose edge at the pin is at most 0.15 ns at the
slow corner by the flow's estimate. The gates are in ``flow/sram_gates.tcl``.

Scan chains
-----------

Every flop is replaced by its muxed-D twin (``df*`` by ``sdf*``, ``edfxtp`` by
``sedfxtp``) on the synthesized netlist, before the flow reads it. The swap must
come first, because the constraints name their registers as instances and the
flow reads them into every stage before its hooks run: a flop replaced later
drops out of its exception. Each scan enable goes to ``scan_en``, and each scan
input is looped onto its own flop's output until the chains are stitched.

After a first placement without timing, the flops of each clock domain are
ordered along a Hilbert curve over the die and cut into chains of equal length.
The eleven ports are shared out by domain size, each further chain going to the
domain with the longest chains. A chain that would end on a synchronizer's first
stage (``meta_q``) ends on the flop before it instead. Chains are given the port
pairs in the order of their mean x position, and each ``scan_out`` is driven from
its last flop through a buffer in place of the tie from synthesis.

.. list-table:: Chains at a depth of 14
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Longest chain
   * - ``link_clk``
     - 5,652
     - 6
     - 942
   * - ``core_clk``
     - 3,510
     - 4
     - 878
   * - ``reg_clk``
     - 63
     - 1
     - 63

The stitch and the floorplan check stop the flow when a chain holds more than
1,100 flops. The stitched netlist is written out without taps. Revision B starts
from it, and it is the netlist that the equivalence check proves.

Running the flow
----------------

The make rules in ``tools/pnr.mk`` run the flow. You need the synthesized
netlist in ``build/synth/roa.v``.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Result
   * - ``flow-a-floorplan``
     - revision A through the grid: ``build/flow_a/results/.../2_floorplan.odb`` and ``.def``
   * - ``flow-a-place``
     - scan stitched, timing-driven global placement, repair and legal placement:
       ``3_place.odb``, ``3_place.def``, ``build/flow_a/roa_scan.v``, and the
       slow-corner summary in ``build/flow_a/reports/.../3_5_place_timing.rpt``
   * - ``flow-b-floorplan``
     - revision B through the grid, from the stitched netlist
   * - ``check-floorplan``, ``check-floorplan-b``
     - the floorplan check on each revision, and its self-test on revision A
   * - ``flow-a-picture``
     - ``runs/place_a.png``
   * - ``cts-a``, ``cts-b``
     - clock trees, the buffer trees of ``scan_en`` and ``test_mode``, and timing
       repair with the constraints read again: ``4_cts.odb`` and ``4_cts.def``,
       the slack by group at both corners in ``reports/.../4_cts_timing.rpt``
   * - ``grt-a``, ``grt-b``
     - global route on met1 to met4, repair on its parasitics and antenna repair:
       ``5_1_grt.odb``, ``5_1_grt.def``, ``5_1_grt_timing.rpt`` and the
       congestion report ``congestion.rpt``
   * - ``route-a``, ``route-b``
     - detailed route and filler cells: ``5_2_route.def``, ``5_3_fillcell.def``
       and ``5_route.odb``
   * - ``gds-a``, ``gds-b``
     - extraction, the final report (``6_final_timing.rpt``, static drop), the
       final DEF and netlist, and the GDS with its pin shapes also on the drawing
       datatype: ``build/flow_a/roa_a.gds``, ``build/flow_b/roa_b.gds``
   * - ``layout``
     - both revisions to GDS
   * - ``picture-a``, ``picture-b``
     - ``runs/route_a.png``, ``runs/route_b.png``
   * - ``signoff-a``, ``signoff-b``
     - the whole sign-off of one revision, in ``build/signoff/roa_a`` or ``roa_b``

Revision B's later stages start from its own placement, which starts from
revision A's stitched netlist. Each stage target removes the results of the
stages after it. The SRAM's abstract is read from a copy in
``build/flow_a/lib`` that gives each input pin a gate area of 0.06 um2, so that
antenna repair protects the macro inputs, and the sign-off configurations name
that copy.

A stage stops with an error when:

* any endpoint is unconstrained, an input or output lacks a delay, a register is
  unclocked or a loop is left (after the floorplan, after stitching and after
  placement);
* a constraint names an object that does not exist, or one that the flow
  removed;
* a macro is not fixed, lies outside the core or in the notch, is off the
  manufacturing grid, or overlaps another;
* a supply net is not connected throughout, or any supply pin, an SRAM ring
  included, is not on its net;
* placement is not legal;
* after the clock tree, check_setup finds a gap other than an unread input port
  (``reg_wdata[31:16]``), which the timer lists as an unconstrained endpoint once
  its delay counts from a register's clock pin.

The floorplan check
-------------------

``scripts/check_floorplan.py`` reads a DEF with the outline's settings and holds
it to the floorplan and scan targets. It fails when:

.. list-table:: Floorplan check
   :header-rows: 1

   * - Group
     - Fails when
   * - outline
     - the die is not the L of the settings, the box is outside 1.05 to 1.15 : 1,
       or the notch outside 34 to 36% of the width or 39 to 41% of the height
   * - utilization
     - macros plus the cell area at RTL freeze over the L core differ from 44%
       (A) or 48% (B) by more than 0.5 percentage points (the netlist's own fill
       is printed)
   * - keep-outs
     - a cell, pin, row or supply wire lies in the notch, a cell outside the die,
       or a blockage layer over the notch is missing
   * - pins
     - an interface leaves its edge, a link pin lies above revision B's north
       edge, link pins are out of order, the clock entries are out of place, or
       (against a reference) a west, south or east pin moved or the north order
       changed
   * - macros
     - not eight fixed SRAMs in two columns of four, a row not in R0, MX, R0, MX,
       a bank out of its place, off the grid, or a channel or the gap more than
       one route tile from its setting
   * - chains
     - a flop without scan, a chain that breaks, forks, spans clock domains,
       holds over 1,100 flops or ends on ``meta_q``, or a scan flop in no chain
   * - layers
     - a signal pin or wire above met4, the flow routing above met4, or supply
       wires on layers other than met1, met4 and met5

Its self-test edits the placed design in the ways listed in
``tests/cases/floorplan/`` and passes only if each edit fails in its own group.
