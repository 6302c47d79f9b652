Sign-off of both revisions, release run
=======================================

``make signoff`` ran once, as one command, on a clean checkout of commit
a9b6d8f with an empty build folder, on 8 threads, from 21:50:33 to 22:58:49 UTC
(1 h 8 min). It built both revisions from one netlist to GDS, ran the whole
sign-off of each in turn and then the own checks of the layouts. Its result:
14 passed, 0 failed.

::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    14 passed, 0 failed

``make -j4 views`` then built and checked the hand-off views of both revisions
from the same build folder, in 11 min 52 s. All seven views of both revisions were written. The checks of the GDS, the
LEF abstract and the pin tables pass on both revisions, and the standalone
constraints give the committed slack in both modes at every corner. The checks
of the timing models pass at the fast corner and miss their 20 ps tolerance at
the slow corner in one hold figure of each revision, so ``make views`` ends with
an error:

::

    timing_budgets: optimistic: link_data[197] hold: top 0.7313 ns, flat 0.7073 ns    (A, ss)
    timing_ports: hold: m_axis_tready against core_clk: model -0.8978 ns, flat -0.9229 ns    (B, ss)
    timing_budgets: optimistic: scan_in[10] hold: top 4.5150 ns, flat 4.4901 ns    (B, ss)

Every port still meets its budget through the models at both corners. After the
run, the two causes were found on the release layouts, with the models written
again from them in a separate folder:

* The router's timer, which writes the models, times a gate whose inputs carry
  one signal as if they switched together; the open timer does not. That made
  B's ``m_axis_tready`` hold arc 25 ps faster than flat timing. The models are
  now written with that setting off (commit cea7ac3), and the port check then
  passes at both corners on both revisions (worst difference 1.3 ps).
* In the one-instance top, the top's driver sees only the model pin's lumped
  capacitance, while the block's arcs already hold the delay of the long wire
  from the pin to its input buffer. On pin nets over 80 fF this reads the top's
  hold up to 25 ps better than flat timing at the slow corner (and setup up to
  40 ps worse): 23.7 ps on ``link_data[197]`` in A and 24.9 ps on
  ``scan_in[10]`` in B. A Liberty pin cannot carry a wire, so the cure is in the
  layout: input buffers beside their pins. It was not made in this release, and
  the budget check of ``make views`` still fails on these two pins.

.. list-table:: Figures of the release run (sign-off's report of each revision)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup slack, ``func``, ss / tt / ff (ns)
     - +0.450 / +3.582 / +4.456
     - +0.294 / +3.450 / +4.424
   * - hold slack, ``func``, ss / tt / ff (ns)
     - +0.459 / +0.216 / +0.108
     - +0.427 / +0.173 / +0.080
   * - setup slack ss, hold slack ff, ``shift`` (ns)
     - +3.156, +0.108
     - +3.067, +0.110
   * - clock skew, port skew at ss (ns)
     - 0.350, 0.202
     - 0.401, 0.258
   * - pins over the slew, capacitance or fanout limit
     - 0
     - 0
   * - static drop, VDD / VSS
     - 0.28% (5.08 mV) / 0.29% (5.15 mV)
     - 0.28% (5.11 mV) / 0.29% (5.18 mV)
   * - DRC markers, LVS, antenna nets, router violations
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - registers proved equal to the RTL
     - 9186 of 9186
     - 9186 of 9186
   * - placed cells, cell area, utilization
     - 39,611, 487,312 um2, 40.8%
     - 39,961, 485,168 um2, 45.7%
   * - wire length, vias
     - 2,928 mm, 361,327
     - 2,864 mm, 363,470
   * - power at the workload (tt)
     - 108.2 mW, 73.3 mW of it in the SRAMs
     - 107.8 mW, 73.3 mW of it in the SRAMs
   * - timed endpoints, under an exception
     - 47,962, 15,710
     - 47,907, 15,600

Worst paths
-----------

.. list-table:: Worst setup path of each clock at the slow corner and worst hold path at the fast corner, ``func``
   :header-rows: 1

   * - Revision, check, group
     - Slack (ns)
     - From
     - To
   * - A, setup, core_clk
     - +0.450
     - ``m_axis_tready`` (port)
     - ``u_reader.store_count_q[2]``
   * - A, setup, link_clk
     - +15.338
     - ``g_link[9].u_fifo.entry_q[0][13]``
     - ``scan_out[3]``
   * - A, setup, reg_clk
     - +20.138
     - ``reg_req`` (port)
     - ``u_reg_port.wdata_q[7]``
   * - A, hold, core_clk
     - +0.131
     - ``g_link[9].u_fifo.u_locked_sync.sync_q``
     - ``u_regs.locked_q[9]``
   * - A, hold, link_clk
     - +0.108
     - ``g_link[5].u_fifo.entry_q[1][13]``
     - ``g_link[5].u_fifo.entry_q[0][13]`` (scan data pin)
   * - A, hold, reg_clk
     - +0.151
     - ``reg_req`` (port)
     - ``u_reg_port.reg_ack_q``
   * - B, setup, core_clk
     - +0.294
     - ``m_axis_tready`` (port)
     - ``u_reader.store_count_q[2]``
   * - B, setup, link_clk
     - +15.138
     - ``g_link[9].u_fifo.entry_q[0][13]``
     - ``scan_out[3]``
   * - B, setup, reg_clk
     - +20.200
     - ``u_reg_port.reg_rdata_q[30]``
     - ``reg_rdata[30]`` (port)
   * - B, hold, core_clk
     - +0.117
     - ``g_link[3].u_fifo.u_wr_gray_sync.meta_q[4]``
     - ``g_link[3].u_fifo.u_flush_req_sync.meta_q`` (scan data pin)
   * - B, hold, link_clk
     - +0.080
     - ``link_data[34]`` (port)
     - ``g_link[2].u_aligner.current_q[2]``
   * - B, hold, reg_clk
     - +0.134
     - ``reg_wdata[7]`` (port)
     - ``u_reg_port.wdata_q[7]``

The worst setup path of ``core_clk`` runs, in both revisions, from
``m_axis_tready`` to the count of the reader's six-beat output FIFO.
``m_axis_tready`` arrives 6.0 ns (45% of the period) after the clock at the port
registers, as the specification's budget gives the image pipeline, and it steers
the head of the output FIFO, its count and the 64 data registers, so the path
has about 5 ns for its logic and wires. The ``link_clk`` and ``reg_clk`` paths
have over 15 ns to spare. The worst hold paths are port inputs into the aligners
and the register port, scan data pins fed from the neighbouring flop of a chain
(timed in ``func`` too, since the scan data pins keep their checks) and the
synchronizers into the register file. Each keeps the 0.05 ns hold uncertainty
and the 0.05 ns margin of the repair after routing.

Own checks
----------

Every own check of ``make signoff`` passed on both revisions: scan shift
through all 11 chains (lengths 942, 878, 877 and 63; the 41 spare flops of A and
40 of B lie outside the chains), the four-state simulation, the clock trees
(``core_clk`` skew 0.284 ns in A and 0.314 ns in B at the slow corner, against
0.40 ns; every clock within its limits at every corner in both modes), the
antenna ratios of all 16 SRAM clock pins with the open checker (0 violations in
either revision) and its self-test, the line latency (5 core edges after the
last bank write in each of four lines), and the floorplan and scan targets of A
and B, with B's pins against A's.

What was not run
----------------

The typical corner's timing model was built but not compared with flat timing.
Metal density and fill were not checked, because sign-off has no such check for
this kit. The shift mode has no timing model, since ``scan_en`` and
``test_mode`` are held at 0 in the model's mode.
