Constraints
===========

The block has three clocks that are mutually asynchronous, and two timing
modes: ``func`` for normal operation and ``shift`` for scan shift. Each mode has
its own file in ``constraints/``, and both read the same shared files, so a
crossing or a port is constrained alike in every mode.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``roa_func.sdc``
     - functional clocks, test ports held off, scan ports
   * - ``roa_shift.sdc``
     - shift clocks, test ports held on, scan ports by chain
   * - ``roa_common.sdc``
     - derates, drivers, loads, slew limit, clock crossings
   * - ``roa_ports.sdc``
     - port budgets of the links, the AXI4-Stream master, the register port and
       the resets

Synthesis, the layout flow and sign-off all read ``roa_func.sdc``; sign-off also
reads ``roa_shift.sdc``. A mode file finds the shared files in its own folder.
When a flow copies the mode file elsewhere, set the environment variable
``ROA_CONSTRAINTS`` to the ``constraints/`` folder, or the read stops at the
first ``source``.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty (``func``)
     - Hold uncertainty
   * - ``core_clk``
     - 13.333 ns
     - 40 ns
     - 0.40 ns
     - 0.05 ns
   * - ``link_clk``
     - 33.333 ns
     - 40 ns
     - 1.00 ns
     - 0.05 ns
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - 1.20 ns
     - 0.05 ns

Setup uncertainty is 3% of each period; in ``shift`` every clock gets 1.20 ns.
No clock groups are declared in ``func``, although the clocks are
asynchronous. A clock group would remove every check between the clocks, and
each crossing must keep a bound (see Crossings). In ``shift`` the tester drives
the three clock pins from one 25 MHz edge, so the clocks are timed together.

All cell and net delays are derated by 5%, early and late. The SRAM has a
typical view only, so its delays are derated by 10%, and figures that depend on
its timing are estimates.

Modes
-----

``test_mode`` and ``scan_en`` are held by case analysis: both at 0 in ``func``,
both at 1 in ``shift``.

In ``func``, holding ``test_mode`` at 0 removes the reset bypass and the SRAM
deselect, so each reset reaches only its synchronizer. Holding ``scan_en`` at 0
closes the test enable of every clock gate. The scan data pins of the scan
flops keep their setup and hold checks, because the cells' checks do not depend
on the scan enable, so the layout flow repairs hold on the shift paths while it
times ``func``.

In ``shift``, ``test_mode`` at 1 connects the reset pins straight to the
registers and deselects the SRAMs, and ``scan_en`` at 1 opens every clock gate
and turns every register into a shift stage.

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

The figures are those of the requirements (Requirements, I/O budgets). The same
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
larger one would shorten the bound, and at 40% of the core period the route from
the south edge to the core reset synchronizer missed it by 0.29 ns.
``reg_rst_n`` is held to the register port's 16 ns, as the sign-off limits
name every ``reg_*`` port. The removal and recovery checks behind the
synchronizers are untouched.

Scan ports
~~~~~~~~~~

Each scan port is timed against the clock of the chain that it serves, found
from the register that it feeds or that drives it, with 40% of that clock's
period each way and a hold check: 16 ns in ``shift``, and 5.33, 13.33 or 16 ns
in ``func``, where the last flop of a chain still drives its scan output. The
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
     - 5 ns
     - the pointer round trip sets the tolerated skew of ``DESKEW_DEPTH - 4``
       words (the specification, Deskew FIFO)
   * - FIFO read pointer
     - ``*u_fifo.rd_gray_q*``
     - D of ``*u_rd_gray_sync.meta_q*``
     - 5 ns
     - as above
   * - FIFO storage
     - ``*u_fifo.entry_q*``
     - ``core_clk``
     - one core period
     - an entry is read only after the synchronized write pointer shows it
   * - synchronizers
     - any
     - D of every other ``*meta_q*`` on a clock, from the other clocks, reset
       synchronizers aside
     - one period of that clock
     - two-flop synchronizers of lock and status bits, enables, reset states and
       the register handshake
   * - reset of the other domain
     - ``u_core_reset_sync.*``, ``u_link_reset_sync.*``
     - the other of ``link_clk`` and ``core_clk``
     - one period of the receiving clock
     - each reset synchronizer resets the other domain's side of the FIFOs at
       once, and that domain releases it in its own clock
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

The bounds on the synchronizers end at their D pins, so the reset pins of the
same registers keep their recovery and removal checks. In ``shift`` the same
bounds stand with the 40 ns periods.

Checks
------

A name that matches no register stops the read of the constraints with an
error, in synthesis, in the layout flow and in sign-off alike. This was seen
once, on a netlist in which the read pointer synchronizers had been removed.

Each mode's constraints leave ``check_setup`` clean on the synthesized
netlist, and every path between two clocks falls under one of the bounds above.
The early sign-off run passes its sdc, constrained and exceptions checks on a
stitched netlist and on a placed layout (run record First synthesis). It needs these
entries in the sign-off configuration, beside the specification's port limits:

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
