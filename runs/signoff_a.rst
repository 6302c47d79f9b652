Sign-off of revision A
======================

Revision A's layout was signed off twice with the whole sign-off: first on run
4 of *Routing of revision A*, then on run 7. Each run checks the
whole block, from the testbench to DRC and LVS, at the slow, typical and fast
corners in the functional and shift modes.

First run, on routing run 4
---------------------------

The layout checks passed: placement, macros, grid, routing (no router
violation), antennas, DRC (no marker), LVS and static drop (0.28%, 5.1 mV, fed
at both ends of every met5 strap). Setup and hold passed in both modes at every
corner. Two checks on the layout failed, and both were mended in the flow::

    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 157.3 ps (at most 150),
              u_regs.count_q[136]$_DFFE_PP0P_/CLK; 545 of 9223 pins over
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 578 pins over; worst _18589_/B 1.681 ns
              (at most 0.75), _18583_/B 1.681 ns (at most 0.75)

The slew misses lay on the ``scan_en`` and ``test_mode`` trees, which the
router's timer does not time under case analysis. The clock pins were over
because the tree was aimed at 0.25 ns at the slow corner. *Routing of revision
A* gives the fixes.

Four other checks failed on work outside the layout: ``crossings`` (45,119
crossings with no ``[[crossing]]`` entry, before the configuration listed any),
``rtl`` (65 of 8,859 registers whose next states the comparison could not
follow), ``gatesim`` (six bench runs on the final netlist stopped at 0 ns with
"unknown test", while the testbench was renaming its runs) and ``record`` (no
row in ``runs/signoff.csv`` yet).

A quick run of ``clocks`` and ``electrical`` alone on routing run 5 passed every
clock item and left 4 slew misses, on long nets that detoured through a channel
(``_21783_/A`` at 0.952 ns). The slew margin at global route was raised to 40%
for the final build.

.. list-table:: Figures of the first run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow
     - +0.811 ns
   * - hold slack, functional, fast
     - +0.132 ns
   * - setup slack, shift, slow
     - +3.144 ns
   * - hold slack, shift, fast
     - +0.129 ns
   * - clock skew, port skew
     - 0.429 ns, 0.394 ns
   * - static drop
     - 0.28% (5.1 mV)
   * - power at the workload
     - 106.5 mW, 73.3 mW of it in the SRAMs
   * - placed cells, utilization
     - 38,767, 40.6%
   * - DRC markers, router violations
     - 0, 0

Final run, on routing run 7
---------------------------

Run 7 was built from the changed RTL with every flow fix above. Its whole
sign-off passed lock, design, size, structure, placement, macros, grid,
routing, antenna, parasitics, corners, slack, clocks, constrained, exceptions,
power, ir, coverage, bench, mutants, equiv, LVS and DRC (no marker). The rtl
check is open on its pending row. It failed on:

* ``electrical``, ``port_buffers``: ``reg_rst_n`` met a register with no buffer.
  Placement's repair had taken the port's buffer out, and a later repair hung
  the reset synchronizer's flop on the port net. The flow now buffers such ports
  before global route and keeps the buffer.
* ``sdc``, ``input_delay/func`` and ``output_delay/func``: the functional
  constraints now time the scan ports against their chains' clocks, and no
  ``[[timing.port]]`` entry gives their budgets in that mode.
* ``crossings`` and ``gatesim``: pending rows that no longer had a failure, since
  the crossing list and the testbench's run names were completed during the
  run. The rows were removed.

The final build after the port-buffer fix (run 8) started from constraints that
changed again. The flow's own reports on it show two problems that no sign-off
run has judged yet: 8 pins over the slew limit at the slow corner (worst 0.91 ns
on ``rebuffer11730/A``), and 2 crossing bounds missed by up to 0.28 ns at the slow
corner. A quick sign-off of ``electrical`` on it was started last.

.. list-table:: Figures of the run on routing run 7
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow
     - +0.425 ns
   * - hold slack, functional, fast
     - +0.034 ns
   * - setup slack, shift, slow
     - +3.317 ns
   * - hold slack, shift, fast
     - +0.206 ns
   * - clock skew, port skew, clock-pin slew (typical)
     - 0.775 ns, 0.505 ns, 114.9 ps
   * - static drop
     - 0.28% (5.1 mV)
   * - power at the workload
     - 107.8 mW
   * - placed cells, utilization
     - 44,474, 41.2%
   * - DRC markers, router violations
     - 0, 0

Run on routing run 9
--------------------

Run 9 is the build of both revisions from one netlist after the core and link
reset pins lost their outside delay (the cause of run 8's two crossing-bound
misses, 0.29 ns, on the route from the south edge to the core reset
synchronizer). Its whole sign-off, ``signoff run signoff/roa_a.toml -j 8
--record``, took 37 minutes and ended::

    SIGNOFF FAIL roa_a (not signed off): 26 passed; failed: sdc; open: rtl, electrical

Every layout, timing and function check passed, crossings included, except
three. ``sdc`` failed only on two pending rows that no longer had a failure (the
scan ports' functional budgets now stand in the configuration); the rows were
removed. ``electrical`` is open on slew::

    fail slew/func/ss_100C_1v60: 64 pins over; worst _22199_/A2 1.963 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 30 pins over; worst rebuffer555/A 1.337 ns (at most 0.75)
    fail slew/func/ff_n40C_1v95: 5 pins over; worst rebuffer555/A 0.9615 ns (at most 0.75)

Each miss sits on a long net with one buffer driving a few loads, such as
``load_slew22606`` driving ``_22199_/A2``. The flow's own extraction saw only
three of them, since sign-off extracts with the kit's heavier rules; a repair
stage on the routed database with sign-off's parasitics is the next step.
``rtl`` is open on 70 of 8,861 registers, all in the raster reader's output store
and data (``u_reader.store_q``, ``u_reader.out_data_q``), whose next states the
register comparison could not follow, while ``equiv`` passes and the
equivalence tool proves the synthesized netlist equal to the RTL. The cause is
not found yet.

.. list-table:: Figures of the run on routing run 9
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow / typical / fast
     - +0.684 / +3.657 / +4.472 ns
   * - hold slack, functional, slow / typical / fast
     - +0.128 / +0.041 / +0.006 ns
   * - setup slack, shift, slow
     - +3.221 ns
   * - hold slack, shift, fast
     - +0.209 ns
   * - clock skew, port skew, clock-pin slew (typical)
     - 0.345 ns, 0.226 ns, 124.7 ps
   * - static drop
     - 0.29% (5.14 mV)
   * - power at the workload
     - 107.6 mW, 73.3 mW of it in the SRAMs
   * - placed cells, utilization
     - 43,864, 41.1%
   * - DRC markers, router violations, antenna violations
     - 0, 0, 0
   * - LVS
     - pass

The own checks on the same layout passed: scan shift through all eleven chains
(11 passed), the clock trees (core_clk skew 0.397 ns slow, 0.249 typical, 0.184
fast, against 0.40 ns; link_clk 0.296 ns; reg_clk 0.103 ns; insertion at most
3.385 ns against 4.0 ns), and revision B's pins against A's.

What was not checked
--------------------

Run 8 had no whole sign-off. Density and
metal fill were not checked (``[decks] density`` is off), and the SRAM timing and
power rest on its typical-only views, so those figures are estimates.

