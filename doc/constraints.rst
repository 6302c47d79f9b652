Constraints
===========

The block has three clocks that are mutually asynchronous, and three timing
modes: ``func`` for normal operation, ``shift`` for scan shift and ``capture``
for the scan capture cycles between shifts. Each mode has its own file in
``constraints/``, and all of them read the same crossing bounds, so a crossing
is constrained alike in every mode.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``roa_func.sdc``
     - functional clocks, test ports held off, scan ports
   * - ``roa_shift.sdc``
     - shift clocks, test ports held on, scan ports by chain
   * - ``roa_capture.sdc``
     - capture clocks, ``test_mode`` on and ``scan_en`` off, port and reset
       budgets of the tester
   * - ``roa_common.sdc``
     - derates, drivers, loads, slew limit, clock crossings
   * - ``roa_ports.sdc``
     - port budgets of the links, the AXI4-Stream master, the register port and
       the resets in ``func`` and ``shift``

Synthesis, the layout flow and sign-off all read ``roa_func.sdc``. Sign-off also
reads ``roa_shift.sdc`` and ``roa_capture.sdc``. A mode file finds the shared files in its own folder.
When a flow copies the mode file elsewhere, set the environment variable
``ROA_CONSTRAINTS`` to the ``constraints/`` folder, or the read stops at the
first ``source``.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` and ``capture`` period
     - Setup uncertainty (``func``)
     - Hold uncertainty
   * - ``core_clk``
     - 10.000 ns
     - 40 ns
     - 0.30 ns
     - 0.05 ns
   * - ``link_clk``
     - 25.000 ns
     - 40 ns
     - 0.75 ns
     - 0.05 ns
   * - ``reg_clk``
     - 30.000 ns
     - 40 ns
     - 0.90 ns
     - 0.05 ns

The ``func`` periods are those of the 100 MHz grade (release 2.0). Release 1.3,
the 75 MHz grade, has 13.333, 33.333 and 40 ns with 0.40, 1.00 and 1.20 ns of
setup uncertainty. Setup uncertainty is 3% of each period. In ``shift`` and ``capture`` every clock
gets 1.20 ns. No clock groups are declared in any mode, although the clocks are
asynchronous in ``func``. A clock group would remove every check between the
clocks, and each crossing must keep a bound (see Crossings). In ``shift`` the
tester drives the three clock pins from one 25 MHz edge, so the clocks are
timed together. In ``capture`` it pulses one clock pin in a cycle (see Scan
capture).

All cell and net delays are derated by 5%, early and late. The SRAM has a
typical view only, so its delays are derated by 10%, and figures that depend on
its timing are estimates.

Modes
-----

``test_mode`` and ``scan_en`` are held by case analysis.

.. list-table:: Case analysis
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
   * - ``capture``
     - 1
     - 0

In ``func``, holding ``test_mode`` at 0 removes the reset bypass and the SRAM
deselect, so each reset reaches only its synchronizer. Holding ``scan_en`` at 0
closes the test enable of every clock gate. The scan data pins of the scan
flops keep their setup and hold checks, because the cells' checks do not depend
on the scan enable, so the layout flow repairs hold on the shift paths while it
times ``func``.

In ``shift``, ``test_mode`` at 1 connects the reset pins straight to the
registers and deselects the SRAMs, and ``scan_en`` at 1 opens every clock gate
and turns every register into a shift stage.

In ``capture``, ``test_mode`` at 1 again connects the reset pins to the
registers and deselects the SRAMs, while ``scan_en`` at 0 gives every register
its functional input and every clock gate its own enable. The data paths are
those of ``func``, timed at 40 ns, and the reset pins are timed to every
register that they reach.

Drivers and loads
-----------------

Every input, the clocks included, is driven as if by
``sky130_fd_sc_hd__buf_4``, and every output is loaded with 0.025 pF. The link receivers
abut the west edge and the register master sits by the north edge, so a
drive-4 repeater or register output is typical of all neighbours; drive 4 is
half the largest that the sign-off accepts. The load is that of a repeater
placed about 100 um from the pin: about 0.022 pF of met3 wire plus its input.
The image pipeline across the die and the test pads are reached through such a
repeater, and the nearer register master sees less, so one figure covers every
output. The sign-off configuration names the same driver and load for all ports.

The whole design has a slew limit of 0.75 ns, half of the standard cells' own
limit. The SRAM's address and mask pins carry a 0.04 ns limit in its view that
no cell can meet. They are held to the design limit instead. The layout flow
reads a run-time copy of the SRAM view without the 0.04 ns figure; synthesis
reads the kit's view, which gives the same netlist.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, so that the
clock tree's depth is not charged to the outside. Before the clock tree is
built this is the clock itself; after it, each delay names the register nearest
the mean as its reference pin. When you source the constraints again after
clock tree synthesis, set ``clock_tree_built`` to 1 first.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``link_data``
     - ``link_clk``
     - 12.0 ns, 0
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     -
     - 6.7 ns, 0
   * - ``m_axis_tready``
     - ``core_clk``
     - 6.0 ns, 0
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 16.0 ns, 0
     -
   * - ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     -
     - 16.0 ns, 0

The figures are those of the requirements (Requirements, I/O budgets). They are
the delays of the logic outside the block, so they stay in nanoseconds at the
100 MHz grade and leave the block a smaller share of each period. The same
delays stand in ``shift``, but there the ports are idle and their registers take
scan data, so each functional port is bound to one shift period (40 ns) with no
hold check, in place of its budget.

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through a synchronizer
in its own domain (see the specification, Resets). Its real constraint is a
maximum delay of one period of its domain from the pin, ignoring clock latency,
with the hold side cut by a false path. ``core_rst_n`` and ``link_rst_n`` get an
input delay of 0 on their own clock, only so that every input has a clock; a
larger one would shorten the bound, and at 40% of the 75 MHz grade's core
period the route from the south edge to the core reset synchronizer missed it
by 0.29 ns.
``reg_rst_n`` is held to the register port's 16 ns, as the sign-off limits
name every ``reg_*`` port. At the 100 MHz grade the bounds from the pins are
10, 25 and 30 ns. The removal and recovery checks behind the
synchronizers are untouched.

Scan ports
~~~~~~~~~~

Each scan port is timed against the clock of the chain that it serves, found
from the register that it feeds or that drives it, with 40% of that clock's
period each way and a hold check: 16 ns in ``shift``, and 4.0, 10.0 or 12.0 ns
in ``func`` at the 100 MHz grade (5.33, 13.33 or 16 ns at the 75 MHz grade),
where the last flop of a chain still drives its scan output. The
sign-off configuration holds these budgets in both modes. A chain that mixes
clocks stops the read. Before the chains are stitched a scan port drives nothing
or is tied low, and is timed against ``core_clk``.

Crossings
---------

Every path from one clock to another has a maximum delay that ignores clock
latency, and a false path for hold. The bounds are written against registers
found by name, so they hold in the synthesized netlist, in the layout and in
sign-off alike. A name that matches no register stops the read of the
constraints with an error, so that a renamed register cannot silently lose its
bound.

.. list-table:: Crossing bounds
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Bound
     - Reason
   * - FIFO write pointer
     - ``*u_fifo.wr_gray_q*``
     - D of ``*u_wr_gray_sync.meta_q*``
     - 3.75 ns
     - the pointer round trip sets the tolerated skew of ``DESKEW_DEPTH - 4``
       words (the specification, Deskew FIFO, Round trip)
   * - FIFO read pointer
     - ``*u_fifo.rd_gray_q*``
     - D of ``*u_rd_gray_sync.meta_q*``
     - 3.75 ns
     - as above
   * - FIFO stopping flag
     - ``*u_fifo.stopping_q*``
     - D of ``*u_stopping_sync.meta_q*``
     - 3.75 ns
     - the flag of a link that loses lock within a line must reach the core
       domain with its last write pointer, so that the line is abandoned
       before the links that lead it fill (the specification, Round trip)
   * - FIFO storage
     - ``*u_fifo.entry_q*``
     - ``core_clk``
     - one core period
     - an entry is read only after the synchronized write pointer shows it
   * - synchronizers
     - any
     - D of every other ``*meta_q*`` on a clock, from the other clocks, reset
       synchronizers and the stopping flag aside
     - one period of that clock
     - two-flop synchronizers of lock and status bits, enables, reset states and
       the register handshake
   * - reset of the FIFO write sides
     - ``u_fifo_read_reset.*`` and ``link_hold_q`` on ``core_clk``
     - ``link_clk``
     - one link period
     - the read sides' reset also clears the write pointers and a reset
       synchronizer in the link domain at once, and the link domain releases
       them in its own clock
   * - register port fields
     - ``u_reg_port.*`` on ``reg_clk``
     - ``core_clk``
     - one core period
     - address, data and write enable are held while the request is up
   * - register port read data
     - ``u_reg_port.*`` on ``core_clk``
     - ``reg_clk``
     - one register period
     - read data is held while the acknowledge is up

The pointer bounds were 5 ns at the 75 MHz grade. At the 100 MHz grade they are
3.75 ns, the same share of the 25 ns link period as 5 ns was of 33.333 ns. With
them the round trip from a write of the lagging link to the read pointer's
arrival at its synchronizer takes at most 47.5 ns (3.75 ns, four core periods
and 3.75 ns), within two link periods of 50 ns, so the tolerated skew stays at
``DESKEW_DEPTH - 4`` words.

The bounds on the synchronizers end at their D pins, so the reset pins of the
same registers keep their recovery and removal checks. In ``shift`` the same
bounds stand with the 40 ns periods.

Scan capture
------------

In a capture cycle the tester pulses one of the three clock pins and holds the
other two low, at the same point of its 40 ns cycle as in ``shift``. A pattern
that carries data across a crossing pulses the sending domain in one capture
cycle and the receiving domain in a later one. The two ends of a crossing are
therefore never clocked in the same cycle, and ``roa_capture.sdc`` keeps the
crossing bounds of ``roa_common.sdc`` as they stand in ``func``, at 40 ns and
with no hold check. The sequence of a pattern is given in the interface
specification, section Scan shift and capture.

The three clocks are not pulsed together because their trees reach the
registers at different times. At the slow corner the mean arrival is 3.568 ns
for ``core_clk``, 3.803 ns for ``link_clk`` and 2.154 ns for ``reg_clk``
(sign-off's figures in the trial run below), so the register tree is about
1.4 ns ahead of the core tree. Pulsed together, every crossing would need a
hold check between two trees, and the test below misses it on 83 crossing
endpoints at the fast corner and 13 at the slow corner. Each of them would need
hold buffers on a path whose only job in ``func`` is to cross asynchronously,
and patterns over several capture cycles reach the same faults.

.. list-table:: Insertion delay in capture, early to late with the 5% derate (release 1.1 layout of revision A, trial run parasitics)
   :header-rows: 1

   * - Clock
     - ss, 1.60 V, 100 C
     - ff, 1.95 V, -40 C
   * - ``core_clk``
     - 3.165 to 3.860 ns
     - 1.191 to 1.456 ns
   * - ``link_clk``
     - 3.498 to 4.393 ns
     - 1.268 to 1.598 ns
   * - ``reg_clk``
     - 1.929 to 2.277 ns
     - 0.743 to 0.880 ns

The test read ``roa_capture.sdc`` with the hold cuts of the crossing bounds
taken out, on the same layout and parasitics, and timed hold from the registers
of each clock to the other clocks. At the slow corner 13 endpoints from
``reg_clk`` into ``core_clk`` missed, by up to 0.535 ns at the first stage of
``u_reg_port.u_req_sync``. At the fast corner 71 endpoints from ``reg_clk``
into ``core_clk`` missed, by up to 0.281 ns, and 12 read pointer synchronizer
stages from ``core_clk`` into ``link_clk``, by up to 0.023 ns.

Port budgets in capture
~~~~~~~~~~~~~~~~~~~~~~~

The tester applies the inputs after the last shift edge, holds them past the
capture pulse, and reads the outputs before the next edge. Every port is timed
against the clock of its own port registers, or of its chain for the scan
ports, from the mean clock arrival as in ``func``. Each gets 40% of the 40 ns
cycle outside the block, the share that the register port and the scan ports
have in ``func`` and ``shift``, so one tester timing serves every pin. The
minimum of 0 keeps the hold check of every input and output.

.. list-table:: Port budgets in ``capture``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``link_data``
     - ``link_clk``
     - 16.0 ns, 0
     -
   * - ``m_axis_tready``
     - ``core_clk``
     - 16.0 ns, 0
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     -
     - 16.0 ns, 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 16.0 ns, 0
     -
   * - ``reg_rdata``, ``reg_ack``
     - ``reg_clk``
     -
     - 16.0 ns, 0
   * - ``core_rst_n``, ``link_rst_n``, ``reg_rst_n``
     - own domain
     - 16.0 ns, 0
     -
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 16.0 ns, 0
     - 16.0 ns, 0

The sign-off configuration holds these budgets for ``capture``.

Resets in capture
~~~~~~~~~~~~~~~~~

``test_mode`` connects each reset pin straight to the reset and set pins of its
domain, and ``core_rst_n`` and ``link_rst_n`` to both sides of every FIFO as
well. The tester changes a reset together with the functional inputs, so each
reset pin gets the input budget of the table against its own clock. No false
path or delay bound is set on a reset pin in this mode, so recovery and removal
are checked at every register that it reaches. Where a reset reaches the other
domain's side of a FIFO, it is timed against that domain's clock, because every
clock pin pulses at the same point of the tester cycle. In the trial run the
crossings check found 2,800 such pins behind ``core_rst_n`` (2,334 on
``core_clk``, 466 on ``link_clk``) and 2,085 behind ``link_rst_n`` (1,618 on
``link_clk``, 467 on ``core_clk``). The sign-off configuration lists these two
resets as a crossing of their own in ``capture``, because the reset crossing
scheme of ``func`` expects the synchronizers that test mode bypasses.

The removal check at the first stage of ``u_link_reset_sync`` fails on release
1.1's layout (see Trial run below), because that layout was repaired in
``func`` alone, where this path has no hold check. From release 1.2 the repair
behind the tree and on global routes times ``func``, ``shift`` and ``capture``
together at the slow and fast corners (``time_all_modes`` in
``flow/timing.tcl``), so it adds the delay there. In the release 1.2 run the
worst removal slack in ``capture`` was +0.147 ns (A) and +0.225 ns (B) at the
fast corner, and every ``capture`` check passed at every corner (run record
*Sign-off of release 1.2*, Capture mode).

Trial run
~~~~~~~~~

Sign-off's timing checks (sdc, constrained, exceptions, slack, corners, clocks
and crossings) were run with ``roa_capture.sdc`` on the routed layout of
revision A from release 1.1, which the layout flow had repaired in ``func``
only. Every check passed except slack, which failed on one removal endpoint
in ``capture`` at every corner. Every ``func`` and ``shift`` slack of that run
is the same as in the release 1.1 run, endpoint by endpoint.

.. list-table:: Worst slack in ``capture`` (trial run, release 1.1 layout of revision A)
   :header-rows: 1

   * - Check
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
     - Worst path at ss
   * - setup
     - 3.191 ns
     - 4.129 ns
     - 4.462 ns
     - ``g_link[14].u_fifo.wr_gray_q[4]`` to its synchronizer (the 5 ns bound
       of the 75 MHz grade)
   * - hold
     - 0.464 ns
     - 0.175 ns
     - 0.083 ns
     - ``link_data[174]`` to ``g_link[10].u_aligner.current_q[14]``
   * - recovery
     - 7.994 ns
     - 14.702 ns
     - 17.487 ns
     - ``core_rst_n`` to ``u_reg_port.u_req_sync.sync_q``
   * - removal
     - -0.249 ns
     - -0.110 ns
     - -0.059 ns
     - ``link_rst_n`` to ``u_link_reset_sync.u_sync.meta_q``, 1 of 3,962
       endpoints
   * - output setup
     - 18.168 ns
     - 20.337 ns
     - 21.213 ns
     - ``g_link[9].u_fifo.entry_q[0][13]`` to ``scan_out[3]``
   * - output hold
     - 1.132 ns
     - 0.602 ns
     - 0.388 ns
     - ``u_reader.out_data_q[34]`` to ``m_axis_tdata[34]``

The removal miss comes from a short path at the slow corner. ``link_rst_n``
reaches the reset pin of the synchronizer's first stage 0.90 ns after the
budget's reference, the early clock arrival at the register nearest the mean
(3.613 ns). The flop's own clock arrives late at 4.051 ns, and its removal time
is 0.66 ns. About 0.3 ns of delay on that branch of the reset net clears it,
and every recovery check of the mode has more than 7 ns to spare.

Exceptions
----------

The constraints hold 32 path exceptions, 28 of them in ``func``, 32 in
``shift`` and 22 in ``capture``, and two case analysis settings in each mode.
``roa_capture.sdc`` adds no exception of its own. There are no multicycle
paths, minimum delays, clock groups or disabled arcs. The table lists each
exception with the endpoints that it covers on the routed layout of revision A,
routing run 9, which had the last whole sign-off (see the run record *Sign-off
of revision A*). These are layouts of the 75 MHz grade.
Release 2.0 changes some of the registers that the rows reach (the register
port fields end at the register file's select register, and each core reset
region has a release flop), and its counts were not made again for this
table. Release 2.1 takes the link reset into the core domain through the
synchronizer ``u_link_down_sync`` of the link-domain flag ``link_ok_q``, which
adds one first stage on ``core_clk`` fed from ``link_clk``, and removes
``u_core_running_sync``, ``u_link_running_sync`` and ``u_link_reset_seen_sync``.
The rows of the synchronizers into ``core_clk`` and of ``link_rst_n`` still name
them, with the counts of the layouts named. The ``capture`` column was counted on
release 1.1's layout of revision A, which predates the mode. On that layout ``func`` gives the counts
of the ``func`` column, except 3,981 for ``test_mode`` and 9,452 for
``scan_en``.

An endpoint counts for an exception when a timed path that the exception's
``-from``, ``-through`` and ``-to`` objects select ends there. The delay bounds
are applied before the count, because a bound also times paths that would
otherwise have no clock. A bound and the false path that cuts its hold check
cover the same endpoints, so they share a row. A case analysis setting removes
every path from the held port, and its row counts the endpoints that the port
reaches.

.. list-table:: Exceptions and the endpoints they cover (revision A, routing run 9; ``capture`` on release 1.1)
   :header-rows: 1
   :widths: 18 18 7 7 7 43

   * - Exception
     - Covers
     - ``func``
     - ``shift``
     - ``capture``
     - Why the count is right
   * - FIFO write pointer, 3.75 ns bound (5 ns when counted) and hold cut
       (``roa_common.sdc``)
     - ``*u_fifo.wr_gray_q*`` to D of ``*u_wr_gray_sync.meta_q*``
     - 80
     - 80
     - 80
     - 16 links x 5 pointer bits. The pointer counts over 2 x 14 = 28 states,
       which take 5 bits.
   * - FIFO read pointer, 3.75 ns bound and hold cut
     - ``*u_fifo.rd_gray_q*`` to D of ``*u_rd_gray_sync.meta_q*``
     - 80
     - 80
     - 80
     - 16 links x 5 pointer bits.
   * - FIFO stopping flag, 3.75 ns bound and hold cut
     - ``*u_fifo.stopping_q*`` to D of ``*u_stopping_sync.meta_q*``
     - 16
     - 16
     - 16
     - 16 links x 1 flag. Release 2.3 adds the flag, so the count is the
       expected one and was not made on a layout.
   * - FIFO storage, one core period and hold cut
     - ``*u_fifo.entry_q*`` to ``core_clk``
     - 360
     - 360
     - 360
     - The 4,032 entry bits (16 links x 14 entries x 18 bits) reach the core
       domain only through each link's read multiplexer. Its 16 data bits feed
       the CDS sample register (16 x 16 = 256) and the tag check (16). Its two
       type bits feed 88 registers of the line sequencer: the release set (16),
       the pops (16), the link sets of the two halves (32), their states (4)
       and SOF flags (2), the line position (10) and eight line flags.
   * - Synchronizers into ``core_clk``, one period and hold cut
     - ``link_clk`` and ``reg_clk`` to D of the other first stages on
       ``core_clk``
     - 65
     - 66
     - 66
     - 16 links x 4 synchronizers (active, lock, flush request and flush cause)
       and the register request. In ``shift`` and ``capture`` the reset bypass connects
       ``link_rst_n``, which is timed on ``link_clk``, to the first stage of
       ``u_link_reset_seen_sync``, which adds one.
   * - Synchronizers into ``link_clk``
     - ``core_clk`` and ``reg_clk`` to D of the first stages on ``link_clk``
     - 32
     - 32
     - 32
     - 16 links x 2 synchronizers (link enable and flush acknowledge).
   * - Synchronizers into ``reg_clk``
     - ``core_clk`` and ``link_clk`` to D of the first stages on ``reg_clk``
     - 1
     - 1
     - 1
     - The register acknowledge.
   * - Reset of the FIFO write sides
     - ``u_fifo_read_reset.*`` and ``link_hold_q`` to ``link_clk``
     - 2
     - 0
     - 0
     - The reset pins of the two flops of ``u_read_running_sync``. In ``shift``
       and ``capture`` the bypass feeds them from the reset pins directly, so no
       path starts at the two flops. Counted from the structure of release
       2.1, which replaced the two rows of the core and link reset
       synchronizers.
   * - Register port fields
     - ``u_reg_port.*`` on ``reg_clk`` to ``core_clk``
     - 513
     - 513
     - 513
     - The held address, data and write enable decide the 480 writable or
       clearable bits of the register file (16 offsets x 16, 16 link enables,
       three error words x 16, five counters x 32), the 32-bit read data
       register and the first stage of the request synchronizer, which the
       synchronizer row covers as well.
   * - Register read data
     - ``u_reg_port.*`` on ``core_clk`` to ``reg_clk``
     - 33
     - 33
     - 33
     - The 32 bits of ``reg_rdata_q`` and the first stage of the acknowledge
       synchronizer, also covered above.
   * - ``core_rst_n``, one core period and hold cut (``roa_ports.sdc``)
     - from the pin
     - 4
     - 2,800
     -
     - In ``func`` the pin reaches the two flops of ``u_core_reset_sync`` and the
       test inputs of two bypass multiplexers, where the held ``test_mode`` ends
       the path. In ``shift`` the bypass connects it to every asynchronous reset
       and set pin of the core domain (1,872: CDS 16 x 70, register file 513,
       sequencer 104, reader 65, banks 40, crossbar 21, register port 3,
       synchronizers 6) and to both sides of the 16 FIFOs (16 x 58 = 928),
       because the reset of either domain resets both sides.
   * - ``link_rst_n``, one link period and hold cut
     - from the pin
     - 4
     - 2,085
     -
     - In ``func`` the two flops of ``u_link_reset_sync`` and two bypass
       multiplexer inputs. In ``shift`` the 16 aligners (16 x 72 = 1,152), both
       sides of the FIFOs (928), the four flops of ``u_link_reset_sync`` and
       ``u_link_running_sync``, and the D pin of the first stage of
       ``u_link_reset_seen_sync``.
   * - ``reg_rst_n``, one register period and hold cut
     - from the pin
     - 3
     - 6
     -
     - In ``func`` the two flops of ``u_reg_reset_sync`` and one bypass
       multiplexer input. In ``shift`` those two flops, the request and
       acknowledge flops, and the two flops of the acknowledge synchronizer.
   * - Functional inputs, one shift period and hold cut (``roa_shift.sdc``)
     - from ``link_data``, ``m_axis_tready`` and the register port inputs
     -
     - 539
     -
     - 256 aligner input flops (one per link bit), 81 reader pins behind
       ``m_axis_tready`` (64 data enables and 17 control flops), 52 register
       port pins (the data and enable pins of the 8 address, 16 write data and
       1 write enable flops, and the request and acknowledge flops), and 150
       antenna diodes on the input nets, which the timer lists as endpoints.
   * - Functional outputs, one shift period and hold cut
     - to the AXI4-Stream and register port outputs
     -
     - 100
     -
     - The output ports themselves: 64 + 3 AXI4-Stream and 32 + 1 register
       port.
   * - ``test_mode`` held at 0 (``func``) or 1 (``shift``, ``capture``)
     - every path from ``test_mode``
     - 3,991
     - 3,991
     - 3,981
     - 3,956 asynchronous reset and set pins behind the bypass multiplexers,
       the 16 SRAM chip selects, the D pin of the first stage of
       ``u_link_reset_seen_sync``, and 18 antenna diodes and antenna load
       buffers on the net.
   * - ``scan_en`` held at 0 (``func``, ``capture``) or 1 (``shift``)
     - every path from ``scan_en``
     - 9,451
     - 9,451
     - 9,452
     - The scan enables of the 9,225 scan flops and of the 224 FIFO entry clock
       gates (16 x 14), and 2 antenna diodes.

Sign-off counts an endpoint once for each path exception that covers it, in
each mode, and leaves case analysis out. Each path row stands for two
exceptions, so the rows give 2 x 1,179 = 2,358 such counts in ``func`` and
2 x 6,695 = 13,390 in ``shift``, the 15,748 that sign-off reports, against
23,926 and 24,055 timed endpoints (47,981). Counted once, 1,177 endpoints carry
an exception in ``func``, 4.9% of those timed. In ``shift`` 5,764 do (24%), most
of them the reset and set pins that the bypass puts on the reset ports. In
``capture`` the rows give 2 x 1,165 = 2,330 counts, and 1,163 of 23,905 timed
endpoints carry an exception (4.9%), because the reset pins keep their
recovery and removal checks there. In the trial run sign-off reported 17,824
counts over the three modes, the release 1.1 run's 15,494 and these 2,330.

Revision B (routing run 8) gives the same counts, except where antenna diodes
differ: its functional inputs reach 466 endpoints (77 diodes), and the held
ports 3,982 and 9,449. Sign-off reports 15,602 for it.

``scripts/count_exceptions.tcl`` makes these counts in the router's timer, one
mode at a time. Set ``EXCEPTIONS_DESIGN`` to the routed database (or a DEF, with
``EXCEPTIONS_LEFS``), ``EXCEPTIONS_LIBS`` to the slow corner's cell Liberty and
the SRAM view, ``EXCEPTIONS_SDC`` to the mode's constraints and
``EXCEPTIONS_REPORT`` to the table that it writes. ``EXCEPTIONS_SPEF`` reads
parasitics, which do not change the counts, and ``EXCEPTIONS_DETAIL=1`` groups
each count by register. The script stops on an exception argument that it does
not know, so that a new kind of exception cannot go uncounted. The counts above
took 4 s a mode.

Repair margins
--------------

The layout flow repairs on three kinds of parasitics, and each repair keeps a
margin that covers how far its parasitics can read optimistic against
sign-off's extraction. The errors were measured on revision A's routing run 9
(run record *Parasitics of the flow against sign-off*), on the 500 longest nets
and the 500 endpoints with the least slack.

.. list-table:: Margins of the repairs
   :header-rows: 1

   * - Repair
     - Parasitics
     - Margin
     - Measured error that it covers
   * - Slew and load, at global route
     - estimate from the global routes
     - 40% of the limit
     - the estimate reads 83 of the 85 nets with more than 0.5 ns of slew at
       0.6 or more of sign-off's slew
   * - Hold, after the clock tree and at global route
     - estimate
     - 0.1 ns
     - the estimate reads hold up to 0.100 ns optimistic
   * - Slew and load, after detailed routing
     - extraction with the kit's rules
     - 20% of the limit
     - the extraction reads those slews at 0.80 of sign-off's or more
   * - Hold, after detailed routing
     - extraction with the kit's minimum rules
     - 0.05 ns
     - the extraction reads hold at most 0.036 ns optimistic
   * - Setup, after detailed routing
     - extraction with the kit's maximum rules
     - 0.25 ns
     - two endpoints read setup optimistic, by up to 0.245 ns, through clock
       nets that the extraction reads lighter than sign-off

The margins come on top of the clock uncertainty in the constraints. The repair
after detailed routing starts only on a pin that breaks its limit, so it lowers
the design's slew limit by its margin while it runs. Routing no longer takes
hold away after the last hold repair, since that repair runs on the routed
layout, so the hold margin before routing only limits how many buffers the
repair after routing must add. It was 0.25 ns up to routing run 9 of revision A,
when 5,005 hold buffers went in.

Checks
------

A name that matches no register stops the read of the constraints with an
error, in synthesis, in the layout flow and in sign-off alike. This was seen
once, on a netlist in which the read pointer synchronizers had been removed.

Each mode's constraints leave ``check_setup`` clean on the synthesized
netlist, and every path between two clocks falls under one of the bounds above.
The early sign-off run passes its sdc, constrained and exceptions checks on a
stitched netlist and on a placed layout (run record First synthesis). The
``capture`` constraints have so far been read only on release 1.1's routed
layout, where the same three checks passed (Scan capture, Trial run). The early
run needs these entries in the sign-off configuration, beside the
specification's port limits:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   driver = "sky130_fd_sc_hd__buf_4"
   load_ff = 25

   [[timing.port]]
   name = "scan_in*"
   modes = ["shift"]
   input_ns = [0.0, 16.0]

   [[timing.port]]
   name = "scan_out*"
   modes = ["shift"]
   output_ns = [0.0, 16.0]
