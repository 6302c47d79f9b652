Sign-off of revision B
======================

Revision B was signed off on run 5 of *Routing of revision B*, which carries the
fixes from revision A's first sign-off, and its final build (run 6) was checked
on its timing and layout groups while revision A's final build had the one
whole sign-off that the machine runs at a time.

Whole run, on routing run 5
---------------------------

The run was stopped before its last check (``rtl``), once the RTL, the
constraints and the crossing list had changed under it. Every layout and timing
check that it finished passed, on the layout of the earlier netlist:

.. list-table:: Checks of the run on routing run 5
   :header-rows: 1

   * - Checks
     - Verdict
   * - placement, macros, grid, routing, antenna
     - pass
   * - drc, lvs
     - pass, no marker
   * - parasitics, corners, slack, electrical, clocks, constrained
     - pass
   * - power, ir
     - pass, fed at the 162 VDD and 164 VSS strap ends
   * - bench, coverage, mutants, gatesim, equiv, size, structure
     - pass
   * - crossings
     - fail, 45,119 crossings with no ``[[crossing]]`` entry, before the
       configuration listed them
   * - sdc, exceptions
     - fail, read against constraints committed during the run: the scan ports
       are now timed in the functional mode with no ``[[timing.port]]`` entry
       for them, and 12 reset-flag bounds matched no path of the earlier netlist

The electrical check passed here with the 15% slew margin of that run, where
revision A's quick run on the same settings left 4 misses. The final build
keeps 40%.

Timing and layout of run 6
--------------------------

``--only timing,layout`` on run 6 passed placement, macros, grid, routing,
antenna, power, ir, parasitics, corners, slack, electrical, clocks, constrained
and exceptions. It failed only ``sdc``, on the scan ports' functional budgets
that no ``[[timing.port]]`` entry gives, as in revision A.

The build after the port-buffer fix (run 7) started from changed constraints.
The flow's own reports on it show no slew miss and positive slack in every group
at both corners (hold at the fast corner +0.090 ns on ``link_clk``), with 170
gcell edges short of free tracks at global route and no router violation. It has
had no sign-off run.

Whole run, on routing run 8
---------------------------

Run 8 is built from the same stitched netlist as revision A's run 9, after the
core and link reset pins lost their outside delay. Its whole sign-off,
``signoff run signoff/roa_b.toml -j 8 --record``, took 32 minutes and ended::

    SIGNOFF FAIL roa_b (not signed off): 26 passed; failed: antenna, drc; open: rtl

Slack passed in both modes at every corner, and so did electrical (no slew miss,
unlike revision A), clocks, crossings, gatesim, coverage, mutants, LVS, grid and
ir. Three checks did not pass::

    fail nets: 1 nets break an antenna rule: clknet_leaf_187_core_clk on met4 at
      g_bank[1].u_bank.u_sram.u_macro/clk1 (ratio 812.20, at most 400.00)
    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at
      (140.41, 583.52) in roa, (140.41, 583.70) in roa, (148.69, 589.13) in roa and 1 more
    fail registers: 70 of 8861 registers' next states differ from the RTL

The antenna miss is on a clock leaf net to an SRAM read clock pin; the flow's
antenna repair does not touch clock nets, so the pin needs a diode in a repair
stage on the routed database. The four DRC markers lie in the west link-slice
strip, and their cause is not found yet; revision A's DRC is clean. The
register comparison misses the same 70 reader registers as on revision A.
All three stand in ``signoff/pending`` with their figures.

.. list-table:: Figures of the run on routing run 8
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, slow / typical / fast
     - +0.363 / +3.543 / +4.421 ns
   * - hold slack, functional, slow / typical / fast
     - +0.305 / +0.109 / +0.033 ns
   * - setup slack, shift, slow
     - +3.056 ns
   * - hold slack, shift, fast
     - +0.203 ns
   * - clock skew, port skew
     - 0.320 ns, 0.088 ns
   * - static drop
     - 0.29% (5.16 mV)
   * - power at the workload
     - 107.6 mW
   * - placed cells, utilization
     - 44,131, 46.1%
   * - DRC markers, router violations, antenna nets
     - 4, 0, 1
   * - LVS
     - pass

The own checks on the same layout passed: scan shift through all eleven chains
(11 passed) and the clock trees (skew at the slow corner 0.333 ns on
``core_clk``, 0.173 ns on ``link_clk``, 0.076 ns on ``reg_clk``).

What was not checked
--------------------

DRC, LVS and the function checks were not run on runs 6 and 7. Density and fill
were not checked, and SRAM figures are estimates from its typical-only views.
