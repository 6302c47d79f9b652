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

What was not checked
--------------------

DRC, LVS and the function checks were not run on runs 6 and 7. Density and fill
were not checked, and SRAM figures are estimates from its typical-only views.
