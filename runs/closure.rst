Closure
=======

Both revisions failed their first whole sign-off (revision A on routing run 9,
B on routing run 8, run records *Sign-off of revision A* and *Sign-off of
revision B*). This record takes each class of miss in turn: the failing
figures, the cause, the fix and the figures after it. The closure runs are
numbered from 1. Each rebuilt both layouts from the same netlist with the flow
of its commit, on 8 threads unless noted, and was judged with sign-off's slack,
electrical and antenna checks (``signoff run ... --only``) before the next. The
figures after each fix come from the last whole sign-off, recorded in
*Sign-off of both revisions, release run*. Runs 10 to 13 follow the first
release run and are described at the end of this record.

.. list-table:: Closure runs
   :header-rows: 1

   * - Run
     - Change
     - A, setup / hold (ns), sign-off
     - What else sign-off found
   * - 1
     - repair after detailed routing on the kit's extraction (slew margin 10%),
       hold repaired last at global route, hold margin 0.25 to 0.1 ns, diodes
       at the SRAM clock pins, spare cells
     - +0.684 / +0.044
     - A: one pin over the slew limit (0.806 ns); B: antenna clean
   * - 2
     - slew limit lowered by its margin during that repair (15%)
     - +0.684 / +0.044
     - A: electrical clean
   * - 3
     - fitted wire values for the estimates (run record *Parasitics of the flow
       against sign-off*)
     - +0.323 / +0.052
     - A: three clock pins over the slew limit; values dropped
   * - 4
     - fitted capacitance with the kit's resistance for the estimates
     - flow only: +0.080
     - B: -0.150 ns in the flow; values dropped
   * - 5
     - platform values again, slew margin 20%, 10 threads
     - flow only: +0.080
     - the repair after routing gave up setup for one slew pin
   * - 6
     - setup margin of that repair 0.25 ns
     - +0.390 / +0.044
     - A: one SRAM clock pin over the antenna rule as sign-off reads it; B:
       antenna, slack and electrical clean
   * - 7
     - hidden mcon of the set flops kept out of the router's reach
     - flow only: +0.560
     - A: the same antenna reading
   * - 8
     - SRAM clock nets kept on met1 to met3
     - +0.301 / +0.059
     - A and B: antenna clean at all 16 SRAM clock pins; B: the own clock check
       read 0.485 ns of core_clk skew at the slow corner, over 0.40 ns
   * - 9
     - skew bound of the clock tree builder 0.25 to 0.15 ns
     - +0.450 / +0.108
     - B: +0.294 / +0.080; skew 0.284 ns (A) and 0.314 ns (B); the layouts of
       the first release run (commit a9b6d8f)
   * - 10
     - each port's cell beside its pin, the reader's region released after
       global placement
     - +0.604 / +0.059
     - B: +1.392 / +0.055; the timing views pass; the layouts of the second
       release run (commit 9180186), in which A's ``core_clk`` tree missed the
       own clock check (0.463 ns skew, 4.022 ns insertion at ss)
   * - 11
     - clock trees from strong cells only (run on A and B apart from the main
       build)
     - +0.764 / +0.096
     - A: three pins over the slew limit (worst 0.839 ns); skew 0.372 ns (A),
       0.316 ns (B)
   * - 12
     - more rounds for the repair after routing
     - flow only
     - A: the same three pins; the round that cleared them was undone for hold
   * - 13
     - hold repaired in the same call as slew and setup
     - +0.764 / +0.083
     - B: +0.981 / +0.048; electrical and antenna clean; the layouts of the
       release run (commit cbf68c0, whose flow equals that of run 13)

Parasitic correlation
---------------------

The run record *Parasitics of the flow against sign-off* measures the flow's
estimate and extraction against sign-off's extraction on the 50 longest nets and
the 50 worst setup and hold endpoints of A's run 9, with the before-and-after
table. In short: the flow extracted with the platform's rules, which read 0.75 of
sign-off's resistance, and nothing repaired after detailed routing. The flow
now extracts with the kit's rules and sign-off's cut resistances (capacitance
0.98, slew 0.97 of sign-off's on the 50 nets, and all 64 slew misses read), and
repairs on that extraction after routing. Fitted per-layer values for the
estimates before routing were tried twice (runs 3 and 4) and made both
revisions worse, because the router moves long wires off their global-route
layer; the estimates keep the platform's values. The margins that follow from
the measured residual error are derived in *Constraints*, section Repair
margins: 40% slew and 0.1 ns hold before routing, 20% slew, 0.05 ns hold and
0.25 ns setup after it.

Hold
----

Sign-off read +0.006 ns on A at the fast corner after the flow had repaired hold
to 0.25 ns with 4,699 buffers after the clock tree and 224 at global route. Its
20 worst hold paths in the functional mode were:

* five from ``link_data`` inputs into the aligners' ``current_q`` registers,
  +0.006 to +0.071 ns (``link_data[119]`` to
  ``g_link[7].u_aligner.current_q[7]``);
* five from ``reg_wdata`` and ``reg_addr`` into the register port, +0.22 to
  +0.24 ns;
* five from ``u_core_reset_sync`` into CDS registers, +0.24 to +0.25 ns
  (reset removal);
* five between bank capture and CDS registers, +0.21 ns.

The scan data paths (shift mode, +0.209 ns), the SRAM paths and the crossing of
the FIFO resets were not among them. The flow saw the port paths: its own
report of the global route showed ``hold fast link_clk -0.020``, while its hold
repair of that step had ended at +0.25 ns. The repair of the held test nets in
``route_post.tcl`` ran after it. It is a design repair of the whole block with
the case analysis lifted, and it resized 286 cells and added 249 buffers, the
buffers of the short input paths among them. Nothing repaired hold after that,
and extraction took another 14 ps (the flow's final report read +0.020 ns).

Fix: the hold repair of the global-route step now runs after the repair of the
held nets, and a hold repair on the kit's minimum extraction runs after
detailed routing with a margin of 0.05 ns. The margin before routing is back to
0.1 ns, which covers the estimate's measured error (up to 0.100 ns optimistic)
only as far as needed to keep the repair after routing small.

.. list-table:: Hold buffers and placed cells
   :header-rows: 1

   * - Layout
     - After the tree
     - At global route
     - After routing
     - Placed cells
   * - routing run 9 of A (margin 0.25 ns)
     - 4,699
     - 224
     - none
     - 43,864
   * - closure run 9 and the release run, A (margin 0.1 ns, then 0.05 ns)
     - 86
     - 106
     - 0
     - 39,611
   * - closure run 9 and the release run, B
     - 81
     - 84
     - 0
     - 39,961

Slew, revision A
----------------

Sign-off read 64 pins over the 0.75 ns limit at the slow corner (30 at the
typical, 5 at the fast), worst 1.963 ns on ``_22199_/A2``. They lie on 29 nets.
Traced back through their repeaters, all but three carry read data from the
banks to the reader's merge of the eight bank words: from the capture registers
``capture_q`` of banks 0, 2, 3, 6 and 7 (or straight from ``dout1`` of the SRAMs
of banks 4, 5 and 6) to the merge gates (``_21802_``, ``_22199_`` and their
neighbours) that the placer put in the middle write channel between SRAM rows 2
and 3, at x 1,300 to 1,660 um and y 968 to 990 um. The other three are a branch
of ``scan_en`` and two control nets that cross the same channel. Each net's last
repeater stands in the column gap
between the two SRAM columns (x 1,027 to 1,056 um), since the soft blockage
there keeps the placer out of the gap's middle. The routes of these nets are 1.8
to 2.7 mm long for driver-to-load spans of 0.3 to 0.6 mm, detours of four to six
times through the column gap and the middle write channel, which together hold
89% of the global-route overflow (table below).

.. list-table:: Examples, routing run 9 (sign-off's slow corner)
   :header-rows: 1

   * - Net
     - From
     - To
     - Routed length
     - Slew
   * - ``net22335``
     - ``g_bank[3].u_bank.capture_q[14]`` through 6 repeaters
     - ``_22199_``, ``_21863_`` at (1,398, 973)
     - 2,371 um from (1,056, 968)
     - 1.963 ns
   * - ``net542``
     - port ``scan_en`` through 3 repeaters
     - repeaters at (838 to 1,303, 984 to 1,006)
     - 2,710 um from (999, 756)
     - 1.897 ns
   * - ``net13042``
     - ``g_bank[0].u_bank.capture_q[21]``
     - ``_21934_`` at (1,524, 973)
     - 2,190 um from (1,045, 971)
     - 1.513 ns
   * - ``net22285``
     - SRAM ``dout1[19]`` of bank 4 through 4 repeaters
     - ``g_bank[4].u_bank.capture_q[19]`` at (1,443, 1,011)
     - 2,169 um from (1,051, 1,025)
     - 1.508 ns

The flow's extraction had read 61 of these 64 pins over the limit (run record
*Parasitics of the flow against sign-off*), but the last repair of the global
route was followed by a complete new global route, and nothing
repaired after detailed routing. The fix is the repair stage after detailed
routing in ``flow/detail_post.tcl``. It extracts with the kit's rules,
repairs slew, load and setup against a slew limit lowered by 20%, routes the
changed nets again, extracts again and keeps a round only if it gains; then it
repairs hold on the minimum rules in the same way. It runs on both revisions.
Sign-off read A clean of slew misses from closure run 2 on, and B stayed clean.

Antennas
--------

On B's run 8 the SRAM clock pin ``g_bank[1].u_bank.u_sram.u_macro/clk1`` read a
met4 side-area ratio of 812 against 400: the flow's antenna repair leaves clock
nets alone. From closure run 1 on, ``flow/cts_post.tcl`` puts a diode beside
each of the 16 SRAM clock pins. B was then clean, but A's run 6 read
``g_bank[0].u_bank.u_sram.u_macro/clk1`` at 592 against 400, with the diode on
its net given no credit, while the router's own checker read both pins of that
net at 313 with credit.

Cause: the open antenna checker that sign-off runs charges a met4 pin that the
router reaches by a via3 on the pin with all the met4 of its net that joins it
through the lower layers, divides it by that pin's gate area alone and gives no
diode credit. The other pin of the same net, which the met4 wire touches, gets
the met4 shared over both gates and full diode credit. Swapping the two macros
moves the violation to the other pin, and moving the via3 3.4 um off the pin or
taking the met4 wire off the net clears it. The net cut down to its two macros,
its driver and its diodes reproduces sign-off's figures exactly
(``tests/cases/antenna/sram_clock_via3.def``). The layout meets the rule as
drawn: with the met4 counted over both gates and the diodes, the ratio is about
300 of an allowed 3,200.

Fix: the nets into the SRAM clock pins are kept on met1 to met3 from global
routing on (``tools/sram_clock_layers.tcl``, sourced by ``flow/route_pre.tcl``),
so each reaches its met4 pin by a via3 with no met4 of its own to be charged.
The diodes stay. A new own check, ``make check-antennas-a`` and
``check-antennas-b``, runs the same open checker on every SRAM clock net of the
final DEF and prints each pin's ratio; it fails on the cut-down case
(``make check-antennas-selftest``).

.. list-table:: Worst side-area ratio and the required ratio at each SRAM clock pin, release run (``make check-antennas-a``, ``-b``)
   :header-rows: 1

   * - Pin
     - Revision A
     - Revision B
   * - bank 0 ``clk0``
     - 152.1 of 3038.9
     - 722.5 of 3486.7
   * - bank 0 ``clk1``
     - 51.2 of 400.0
     - 51.2 of 400.0
   * - bank 1 ``clk0``
     - 164.4 of 3308.5
     - 1182.5 of 3843.1
   * - bank 1 ``clk1``
     - 51.2 of 400.0
     - 51.2 of 400.0
   * - bank 2 ``clk0``
     - 152.1 of 2945.5
     - 29.5 of 2952.1
   * - bank 2 ``clk1``
     - 16.8 of 3377.8
     - 16.8 of 3304.2
   * - bank 3 ``clk0``
     - 29.5 of 2945.5
     - 152.1 of 2945.5
   * - bank 3 ``clk1``
     - 16.8 of 3212.8
     - 16.8 of 3482.4
   * - bank 4 ``clk0``
     - 164.4 of 2945.5
     - 29.5 of 2952.1
   * - bank 4 ``clk1``
     - 16.8 of 3126.0
     - 16.8 of 3304.2
   * - bank 5 ``clk0``
     - 29.5 of 3038.9
     - 152.1 of 3130.3
   * - bank 5 ``clk1``
     - 16.8 of 3377.8
     - 16.8 of 4373.4
   * - bank 6 ``clk0``
     - 29.5 of 2945.5
     - 29.5 of 2952.1
   * - bank 6 ``clk1``
     - 33.6 of 3126.0
     - 33.6 of 3304.2
   * - bank 7 ``clk0``
     - 29.5 of 3204.0
     - 152.1 of 3308.5
   * - bank 7 ``clk1``
     - 33.6 of 3377.8
     - 33.6 of 4373.4

The pins whose required ratio is 400 are reached by a via3 and get no diode
credit from the checker; their nets carry no met4 of their own, so they read
51.2 at most.

DRC, revision B
---------------

Sign-off found four ct.1_b markers (maximum mcon length 0.17 um) on B's run 8,
near (140.4, 583.5) and (148.7, 589.1) um in the west link-slice strip. Each pair
of markers is one mcon 0.30 x 0.17 um: a router via ``VIA_L1M1_PR`` on the li1
shape of the ``SET_B`` pin of a scan set flop (``sky130_fd_sc_hd__sdfstp_1``,
``g_link[5].u_fifo.u_rd_gray_sync.sync_q[1]`` and ``meta_q[0]``), merged with an
mcon that the cell layout draws inside that shape and the platform's cell LEF
leaves out of the pin. Both cuts are on one net, so the router saw no fault. 18
ports of the cell LEF hide such a cut (the set flops' ``SET_B``, the reset
flops' ``RESET_B`` and one clock gate's ``CLK``). Revision A had none in run 9
only because its router reached all 214 ``SET_B`` pins on the met1 port; its
first closure run had one such cut, and B ten. The route log's count of
loops equalled the number of these cuts in every run read.

Fix: ``flow/detail_pre.tcl`` adds each hidden cut to its cell master's
obstructions before detailed routing. Re-routing run 8 with it gave no merged
cut, and the kit's deck found no ct.1_b marker in the window nor any marker of
its metal rules on the whole re-routed layout.

Register comparison
-------------------

Sign-off's register comparison reported 70 of 8,861 registers' next states
different from the RTL on both revisions (``u_reader.out_data_q[1..4]``,
``u_reader.store_q[1..4]`` and more), 325 bits of ``u_reader.store_q`` without a
partner, while equivalence proved the netlist. Neither the state coding of the
store's indexes nor the immediate assertions were the cause: synthesis with the
state codes kept, with assertions ignored, with each setting for values the
language leaves open, with every naming of array bits and with the provable
rewrites only gave the same 70 registers on the reader with one FIFO, and the
reader alone passed.

Cause: the comparison reads the RTL with Yosys and slang, and falls back to
Yosys's own reader when the slang reading keeps a memory, which each deskew
FIFO's ``entry_q`` does, since every entry is written on its own gated clock.
That reader drops the packed dimension of an array of packed structs, so it read
``beat_t [4:0] store_q`` as one 66-bit beat and ``store_q[e]`` as bit ``e``. The
netlist was right.

Fix: the store is declared as ``logic [4:0][65:0]`` (commit 43f7d83). The
netlist is the same byte for byte. The comparison then proved all 9,186
registers of the final netlist of A's run 9 in a run of its own, and bench,
coverage and mutants pass again.

Floorplan
---------

The global-route overflow of closure run 1 came from the channels, not from the
west link-slice strip:

.. list-table:: Global-route overflow by region, closure run 1 (tracks over the reserved capacity)
   :header-rows: 1

   * - Region
     - A
     - B
   * - middle write channel, between SRAM rows 2 and 3
     - 5,404 (75%)
     - 4,880 (82%)
   * - column gap between the SRAM columns
     - 981 (14%)
     - 227 (4%)
   * - channel between rows 3 and 4
     - 732 (10%)
     - 558 (9%)
   * - west link-slice strip
     - 129 (2%)
     - 120 (2%)
   * - all
     - 7,189
     - 5,944

The slew misses of A came from the same two places. Bands for the link slices
in the west strip would not touch either, so the floorplan stays as it is.

Spare cells
-----------

``flow/spares.tcl`` lays one cluster in every 250 um tile of the core that holds
at least 120 logic cells after global placement: two inverters, two NAND2, two
NOR2, one MUX2, two buffers and one scan flop, with all inputs tied low through
the cluster's own tie cell. A has 410 spare cells in 41 clusters and B 400 in 40,
about 1% of the placed cells. Their names start with ``spare_`` and end with the
tile's column and row; the gates and tie nets are dont_touch, and the flops are
left free for the clock tree builder, with their clock pins tied low.

Port cells and the timing views
-------------------------------

The timing views of the first release run missed their 20 ps tolerance at the
slow corner: in a one-instance top, hold through the model read 23.7 ps better
than flat timing on ``link_data[197]`` in A and 24.9 ps on ``scan_in[10]`` in B.
Both pins sat far from their cells. The placer had pulled each port's buffer
towards its logic, up to 990 um from an input pin and 1,267 um from an output
pin, with 153 of the 318 input pins of A over 100 um from their cell. A timing
model's pin is one capacitance, so the driver outside sees such a wire as a
lumped load, where flat timing sees its resistance shield it.

The reader's placement region made it worse. Every legalization moved each cell
outside the region's group out of the region, so the port cells of the east pins
and the reader's repair and clock buffers ended up to 980 um west of it, and the
region held nothing but the reader's own cells, taps and fill.

Run 10 releases the region after global placement (the reader's cells keep
their places), puts each port's own cell at the row point nearest its pin before
repair, and keeps the port nets from later repair (``flow/resize_pre.tcl``;
*Floorplan*, section Port cells).

.. list-table:: Port cells and timing views, before and after run 10
   :header-rows: 1

   * - Figure
     - First release run
     - Second release run (run 10)
   * - farthest port cell from its pin, A
     - 990 um (input), 1,267 um (output)
     - 40.9 um
   * - detailed placement, largest move, A
     - 793 um
     - 213 um
   * - timing model against a top, worst difference at ss
     - 24.9 ps (B, hold), over 20 ps
     - 15.1 ps (B, setup of ``scan_out[6]``)
   * - ``make views``
     - fails on two pins
     - passes on both revisions
   * - sign-off setup / hold, A
     - +0.450 / +0.108 ns
     - +0.604 / +0.059 ns
   * - sign-off setup / hold, B
     - +0.294 / +0.080 ns
     - +1.392 / +0.055 ns

Setup gained because the reader's repair buffers now stay beside it.

Clock trees
-----------

The second release run (``make signoff`` on commit 9180186) passed the whole
sign-off of both revisions, but the own clock check failed on A:

::

    clocks: func slow core_clk: insertion min 3.558 mean 3.902 max 4.022 ns, SRAM pins 3.569 to 3.999 ns
    clocks: func slow core_clk: insertion 4.022 ns, at most 4.000: FAIL
    clocks: func slow core_clk: skew 0.463 ns, at most 0.400: FAIL

The tree builder had balanced that tree to 49 ps on its own estimate. After
routing, on the flow's extraction with the kit's rules, the sinks near the root
(the reader) arrived 0.03 ns later than estimated and those at the far west
(aligners, CDS, crossbar) 0.3 ns later on average. On the path to a late CDS
register, the four weak cells that the builder
had put into that branch to delay it (``clkbuf_2``, ``clkbuf_4``, ``clkbuf_2``,
``buf_4``) gained 0.33 ns, and the path 0.34 ns in all. Their routed loads were up to 1.6 times the estimate (0.058 pF
against 0.036 pF on the first), and their slews rose from 0.25 to 0.40 ns. The
tree of the first release run had used no such cells.

Two other causes were looked at and dropped. The tree builder's estimate for
clock wires follows the met3 layer values, and no met3 resistance from 0.4 to
1.8 ohm/um (the platform gives 0.157) spread the estimated arrivals over more
than 0.13 ns, against 0.51 ns routed, so a wire value alone cannot bring the
estimate to the routed tree. Halving the load that new tree cells may drive
(``-sink_buffer_max_cap_derate 0.5``) built the same tree.

Run 11 builds the trees from ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and
``clkinv_16`` only (``flow/layout.mk``). It left three pins of A over the slew
limit (0.839 ns at ``_22141_/D``, on two bank read-data nets routed 1,690 um
for about 730 um of span). The repair after routing had cleared them in a
round, but that round cost 0.028 ns of hold in a call that repairs no hold, so it
was undone, and more rounds (run 12) undid it again. Run 13
repairs hold in that call as well.

.. list-table:: core_clk at the slow corner, own clock check
   :header-rows: 1

   * - Run
     - A insertion min / max (ns)
     - A skew (ns)
     - B insertion min / max (ns)
     - B skew (ns)
   * - first release run
     - 3.241 / 3.525
     - 0.284
     - 2.522 / 2.835
     - 0.314
   * - second release run (run 10)
     - 3.558 / 4.022
     - 0.463
     - 2.913 / 3.249
     - 0.336
   * - run 13, and the release run on commit cbf68c0
     - 2.799 / 3.171
     - 0.372
     - 2.511 / 2.827
     - 0.316

A's skew keeps 28 ps to its limit. Its earliest sinks are the SRAM clock pins
(2.799 ns), 0.26 ns before the mean.

