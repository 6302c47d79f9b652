Sign-off of both revisions, release run
=======================================

Release 1.0 rests on this run. It was made on a clean checkout of commit
cbf68c0 with an empty build folder, on 8 threads, as one chain of three
commands:

* ``make signoff``, from 03:50:24 to 05:00:00 UTC on 2026-12-26 (1 h 10 min):
  both revisions built from one netlist to GDS, the whole sign-off of each in
  turn, then the own checks of the layouts. Result: 14 passed, 0 failed.
* ``make -j4 views``, from 05:00:00 to 05:15:53 (15 min 53 s), in the same build
  folder: all seven views of both revisions written and checked. Result: every
  check passes on both revisions.
* ``make views-selftest``, to 05:17:37: each view check on its deliberately
  edited inputs. Result: every check fails on each of its cases, as it must.

::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    14 passed, 0 failed
    timing views of revision A: all checks pass
    timing views of revision B: all checks pass
    views self-test: every check fails on its cases
    timing views self-test: every check fails on its cases

Commit cbf68c0 differs from commit 026ece1, the last closure run's, only in a
comment of the layout rules, so its layouts are those of closure run 13
(*Closure*). Its sign-off figures of revision A equal those of an earlier try of
this run on 026ece1, which stopped with the machine during revision B's sign-off
and is not used. Afterwards ``make picture-a picture-b`` drew
``runs/route_a.png`` and ``route_b.png`` from the same build, and sign-off's
record of the run is ``runs/signoff.csv``.

Figures
-------

.. list-table:: Figures of the release run (sign-off's report of each revision)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup slack, ``func``, ss / tt / ff (ns)
     - +0.764 / +4.129 / +4.462
     - +0.981 / +4.059 / +4.420
   * - hold slack, ``func``, ss / tt / ff (ns)
     - +0.463 / +0.175 / +0.083
     - +0.343 / +0.115 / +0.048
   * - setup slack, ``shift``, ss / tt / ff (ns)
     - +3.191 / +4.129 / +4.462
     - +3.060 / +4.059 / +4.420
   * - hold slack, ``shift``, ss / tt / ff (ns)
     - +0.495 / +0.206 / +0.096
     - +0.600 / +0.235 / +0.120
   * - clock skew, port-register skew at ss (ns)
     - 0.501, 0.353
     - 0.273, 0.198
   * - worst clock slew at a register, tt (limit 150 ps)
     - 132 ps
     - 130 ps
   * - pins over the slew, capacitance or fanout limit; worst slew at ss
     - 0; 0.487 ns
     - 0; 0.458 ns
   * - static drop, VDD / VSS
     - 0.28% (5.04 mV) / 0.28% (5.10 mV)
     - 0.28% (5.06 mV) / 0.28% (5.13 mV)
   * - DRC markers, LVS, antenna nets, router violations
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - registers proved equal to the RTL
     - 9186 of 9186
     - 9186 of 9186
   * - placed cells, cell area, utilization
     - 39,257, 489,567 um2, 40.8%
     - 38,785, 481,638 um2, 45.7%
   * - wire length, vias
     - 2,878 mm, 358,818
     - 2,811 mm, 356,849
   * - power at the workload (tt)
     - 107.7 mW, 73.3 mW of it in the SRAMs
     - 106.7 mW, 73.3 mW of it in the SRAMs
   * - timed endpoints, under an exception
     - 47,854, 15,494
     - 47,841, 15,468

Worst paths
-----------

.. list-table:: Worst setup path of each clock at the slow corner and worst hold path at the fast corner, ``func``
   :header-rows: 1

   * - Revision, check, group
     - Slack (ns)
     - From
     - To
   * - A, setup, core_clk
     - +0.764
     - ``g_link[4].u_cds.sample_q[0]``
     - ``g_link[4].u_cds.base_q[15]``
   * - A, setup, link_clk
     - +14.367
     - ``g_link[9].u_fifo.entry_q[0][13]``
     - ``scan_out[3]`` (port)
   * - A, setup, reg_clk
     - +20.089
     - ``u_reg_port.reg_rdata_q[18]``
     - ``reg_rdata[18]`` (port)
   * - A, hold, core_clk
     - +0.153
     - ``g_link[5].u_fifo.u_flush_cause_sync.meta_q``
     - ``g_link[5].u_fifo.u_flush_cause_sync.sync_q``
   * - A, hold, link_clk
     - +0.083
     - ``link_data[174]`` (port)
     - ``g_link[10].u_aligner.current_q[14]``
   * - A, hold, reg_clk
     - +0.109
     - ``reg_wdata[14]`` (port)
     - ``u_reg_port.wdata_q[14]``
   * - B, setup, core_clk
     - +0.981
     - ``g_link[4].u_cds.sample_q[0]``
     - ``g_link[4].u_cds.base_q[14]``
   * - B, setup, link_clk
     - +14.820
     - ``scan_in[2]`` (port)
     - ``g_link[9].u_fifo.entry_q[0][16]`` (scan data pin)
   * - B, setup, reg_clk
     - +19.013
     - ``u_reg_port.addr_q[2]``
     - ``scan_out[9]`` (port)
   * - B, hold, core_clk
     - +0.144
     - ``u_link_running_sync.u_sync.meta_q``
     - ``u_link_running_sync.u_sync.sync_q``
   * - B, hold, link_clk
     - +0.048
     - ``link_data[205]`` (port)
     - ``g_link[12].u_aligner.current_q[13]``
   * - B, hold, reg_clk
     - +0.124
     - ``reg_addr[2]`` (port)
     - ``u_reg_port.addr_q[2]``

The worst setup path of ``core_clk`` lies, in both revisions, inside the CDS
subtractor of link 4, from its sample register to its base register. The port
paths through ``m_axis_tready``, the worst in the first release run, gained
when the port cells moved beside their pins and the reader's repair buffers
stayed beside the reader (*Closure*, run 10). The ``link_clk`` and ``reg_clk``
paths have over 14 ns to spare. The worst hold paths are link inputs into their
aligners, register port inputs and the second stages of synchronizers, each
with the 0.05 ns hold uncertainty kept.

Own checks
----------

Every own check of ``make signoff`` passed on both revisions: scan shift through
all 11 chains (lengths 942, 878, 877 and 63; the 41 spare flops of A and 40 of B
lie outside the chains); the four-state simulation (7 checks); the clock trees
in both modes (21 checks each; ``core_clk`` skew 0.372 ns in A and 0.316 ns in
B at the slow corner, against 0.40 ns; every insertion delay within 4.0 ns);
the antenna ratios of all 16 SRAM clock pins with the open checker (0
violations in either revision, at most 12.8% of the required ratio) and its
self-test; the line latency (5 core edges after the last bank write in each of
four lines, against 6); and the floorplan and scan targets of A and B, with B's
pins against A's.

The clock check reads the flow's extraction. The same script was run once by
hand afterwards on sign-off's parasitics of each corner, one corner a run, for
the insertion table of *Integration notes*. On those parasitics revision A's
latest ``link_clk`` sink arrives at 4.184 ns at the slow corner, over the own
check's 4.0 ns, where the flow's extraction gives 3.621 ns; every skew stays
within its target. This is listed as open.

Views
-----

.. list-table:: Checks of the views
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - LEF against the routed DEF
     - pass: 429 signal pins equal in layer and rectangle, 184 met5 straps,
       nothing in the notch, met1 to met4 obstructed
     - pass: 429 signal pins, 163 met5 straps, nothing in the notch or the
       strip, met1 to met4 obstructed
   * - GDS
     - pass: one top cell ``roa``, bounding box equal to the die, labels of
       429 pins and both supplies, 8 SRAMs with their layout
     - pass
   * - pin table against the LEF; B's against A's
     - pass
     - pass
   * - model against flat timing, ss and ff (tolerance 20 ps)
     - pass; worst arc 8.7 ps (``scan_out[3]``, ss)
     - pass; worst arc 5.4 ps (``reg_ack``, ss)
   * - one-instance top against the port budgets, ss and ff
     - pass; worst difference from flat timing 13.7 ps (``scan_out[3]``
       setup, ss)
     - pass; worst 10.2 ps (``reg_ack`` setup, ss)
   * - standalone constraints against the committed ones, both modes, every
       corner (tolerance 0.1 ps)
     - pass
     - pass

The pin tables that the views wrote equal ``doc/pins_a.rst`` and
``doc/pins_b.rst`` byte for byte. The reset inputs are read better by the model
than by flat timing, as *Integration notes* explains and tabulates.

Earlier release runs
--------------------

Two earlier release runs were made the same way and were not released.

* Commit a9b6d8f, 2026-12-25: ``make signoff`` passed (SIGNOFF PASS for both
  revisions, 14 of 14 steps; setup +0.450 and +0.294 ns, hold +0.108 and
  +0.080 ns for A and B). ``make views`` failed: in a one-instance top, hold
  through the model read 23.7 ps better than flat timing on ``link_data[197]``
  in A and 24.9 ps on ``scan_in[10]`` in B, over the 20 ps tolerance, because
  the port cells lay up to 1,267 um from their pins. The models were also
  written then with the router's joint-input setting on, which made a
  ``m_axis_tready`` hold arc of B 25 ps fast. Both were mended (*Closure*,
  Port cells and the timing views).
* Commit 9180186, 2026-12-25: SIGNOFF PASS for both revisions (setup +0.604 and
  +1.392 ns, hold +0.059 and +0.055 ns) and every view check passed, but the
  own clock check failed on A: ``core_clk`` skew 0.463 ns (limit 0.40) and
  insertion 4.022 ns (limit 4.0) at the slow corner, 13 of 14 steps passed.
  The cause and its fix are in *Closure*, Clock trees.

What was not run
----------------

The typical corner's timing model was built but not compared with flat timing.
Metal density and fill were not checked, because sign-off has no such check for
this kit. The shift mode has no timing model, since ``scan_en`` and
``test_mode`` are held at 0 in the model's mode. Scan capture has no timing mode.
