Speed study of release 1.2
==========================

The block runs ``core_clk`` at 75 MHz (13.333 ns), ``link_clk`` at 30 MHz and
``reg_clk`` at 25 MHz. This study times release 1.2's routed layouts of both
revisions at four faster points of ``func``, finds which path classes fail and
why, and estimates what a faster speed grade would cost. It changes no RTL,
constraint, flow setting or released layout.

How the points were timed
-------------------------

The layouts are release 1.2's (commit 8048dee), from a clean build of that
commit whose ``6_final.def`` files of both revisions equal the released
checksums in ``eco/released_1_2.sha256``. Each session read the routed DEF of
one revision, the cell Liberty of one corner, the SRAM's typical view and
sign-off's own parasitics of the release run for that corner
(``signoff/roa_a/parasitics/ss_100C_1v60.spef`` and the same file of
``roa_b``, and ``ff_n40C_1v95.spef`` for hold). Both revisions read the SRAM
abstract that revision A's flow copied, as sign-off does. The timer is
OpenROAD's (26Q2) in on-chip variation mode with the recovery, removal and clock
gating checks on, with propagated clocks and the port budgets taken from the
mean clock arrival, as after the clock tree. The session stops when a driver
with loads has no parasitics. In every session the only drivers left without
parasitics were 720 pins that drive nothing (unused ``reg_wdata`` bits, spare
cells and tie outputs).

``scripts/speed_study/write_constraints.py`` writes a copy of ``roa_func.sdc``,
``roa_common.sdc`` and ``roa_ports.sdc`` for each point into
``build/speed/constraints``, and marks each file as generated. It changes only
these lines:

.. list-table:: Points
   :header-rows: 1

   * - Point
     - ``core_clk``
     - ``link_clk``
     - ``reg_clk``
     - Port budgets
   * - 1
     - 12.000 ns, setup uncertainty 0.360 ns
     - 33.333 ns, 1.000 ns
     - 40.000 ns, 1.200 ns
     - as released
   * - 2
     - 11.111 ns (90 MHz), 0.333 ns
     - 33.333 ns, 1.000 ns
     - 40.000 ns, 1.200 ns
     - as released
   * - 3
     - 10.000 ns (100 MHz), 0.300 ns
     - 33.333 ns, 1.000 ns
     - 40.000 ns, 1.200 ns
     - as released
   * - 4
     - 11.111 ns, 0.333 ns
     - 27.778 ns (36 MHz), 0.833 ns
     - 33.333 ns (30 MHz), 1.000 ns
     - ``link_data`` 10.000 ns, AXI4-Stream outputs 5.583 ns and
       ``m_axis_tready`` 5.000 ns, register port and ``reg_rst_n`` 13.333 ns

The derates (5% on cells and nets, 10% on the SRAM) and the hold uncertainty
of 0.05 ns stay as released. The crossing bounds, the reset bounds and the scan
port budgets are written in the constraints as periods of their clocks, so they
follow each point. The two FIFO pointer bounds stay at 5 ns, because that figure
comes from the tolerated skew and not from a clock.

You can repeat the study with::

   make speed-study SPEED_BUILD=RELEASE/build

where ``RELEASE/build`` holds the layouts of ``make release-build RELEASE=1.2``
(``build/release_1.2/src/build``, the default) and the folder of a sign-off run
on them (``signoff/roa_a`` and ``roa_b``). The ten timing sessions (two
revisions at four points at ss, and point 3 at ff) take about four minutes each
on four threads. Their reports go to ``build/speed/REVISION/pointN_CORNER``.
``scripts/speed_study/tabulate.py`` then reads them and writes the tables of
this record to ``build/speed/tables.rst``. It groups every failing endpoint by
class: a start unit and an end unit from the instance names, a port budget, a
crossing bound, or a reset's recovery check. It stops on a missing report or
section, on any line that it cannot read, and when the failing endpoints do not
add up to the timer's own TNS, which would mean that the path report is
incomplete.

Every figure below comes from ``make speed-study`` at commit 9a83192 on
2026-12-26, on release 1.2's clean build, and each table names that run again.

Results
-------

Both revisions fail at every point. At point 1 only the CDS subtractors fail,
at point 2 three more classes join them, and at point 3 nine classes fail on A
and eight on B. Hold at ff passes at point 3 on both, by +0.092 ns (A) and
+0.103 ns (B), the release run's own figures, since the period does not enter a
hold check.

.. list-table:: Setup at ss with sign-off's parasitics (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Point
     - Core
     - Link
     - Register
     - A WNS (ns)
     - A TNS (ns)
     - A failing
     - B WNS (ns)
     - B TNS (ns)
     - B failing
   * - 1
     - 12.000 ns (83 MHz)
     - 30 MHz
     - 25 MHz
     - -0.450
     - -12.560
     - 66
     - -0.500
     - -4.395
     - 30
   * - 2
     - 11.111 ns (90 MHz)
     - 30 MHz
     - 25 MHz
     - -1.312
     - -213.215
     - 339
     - -1.362
     - -187.816
     - 357
   * - 3
     - 10.000 ns (100 MHz)
     - 30 MHz
     - 25 MHz
     - -2.390
     - -709.571
     - 629
     - -2.440
     - -744.280
     - 666
   * - 4
     - 11.111 ns (90 MHz)
     - 36 MHz
     - 30 MHz
     - -1.312
     - -213.215
     - 339
     - -1.362
     - -187.816
     - 357

.. list-table:: Hold at ff, point 3 (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Revision
     - WNS (ns)
     - TNS (ns)
     - Failing
   * - A
     - +0.092
     - 0.000
     - 0
   * - B
     - +0.103
     - 0.000
     - 0

.. list-table:: Failing endpoints of revision A by class, count and worst slack (ns) (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Class
     - Point 1
     - Point 2
     - Point 3
     - Point 4
   * - CDS to CDS
     - 66, -0.450
     - 330, -1.312
     - 375, -2.390
     - 330, -1.312
   * - reset: reset synchronizer to bank (recovery)
     -
     - 5, -0.373
     - 8, -1.451
     - 5, -0.373
   * - register file to register file
     -
     - 1, -0.143
     - 21, -1.221
     - 1, -0.143
   * - FIFO core side to sequencer
     -
     - 3, -0.128
     - 78, -1.206
     - 3, -0.128
   * - port budget: AXI4-Stream port to reader
     -
     -
     - 15, -0.901
     -
   * - reset: reset synchronizer to FIFO core side (recovery)
     -
     -
     - 115, -0.866
     -
   * - bound: register port fields, one core period
     -
     -
     - 10, -0.776
     -
   * - bank to reader
     -
     -
     - 6, -0.682
     -
   * - sequencer to sequencer
     -
     -
     - 1, -0.568
     -

.. list-table:: Failing endpoints of revision B by class, count and worst slack (ns) (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Class
     - Point 1
     - Point 2
     - Point 3
     - Point 4
   * - CDS to CDS
     - 30, -0.500
     - 341, -1.362
     - 374, -2.440
     - 341, -1.362
   * - FIFO core side to sequencer
     -
     - 11, -0.574
     - 65, -1.652
     - 11, -0.574
   * - register file to register file
     -
     - 1, -0.063
     - 20, -1.141
     - 1, -0.063
   * - reset: reset synchronizer to FIFO core side (recovery)
     -
     - 4, -0.017
     - 167, -1.095
     - 4, -0.017
   * - port budget: AXI4-Stream port to reader
     -
     -
     - 26, -1.026
     -
   * - reset synchronizer to bank
     -
     -
     - 4, -0.904
     -
   * - sequencer to sequencer
     -
     -
     - 3, -0.819
     -
   * - bound: register port fields, one core period
     -
     -
     - 7, -0.660
     -

Point 4 fails on exactly the endpoints of point 2, with the same slack. The
link and register clocks at 36 and 30 MHz with the scaled port budgets add no
failing endpoint, so the crossings and ports of those domains have room for
such a grade.

What limits each class
----------------------

.. list-table:: Worst paths of each class (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Class
     - Revision, point
     - Slack (ns)
     - Path
     - Stages (logic + buffers)
     - Cell delay (logic + buffers, ns)
     - Wire delay (ns)
     - Clock skew (ns)
     - Largest fanout
     - Largest wire delay
     - Core period carried
   * - CDS to CDS
     - A, 3
     - -2.390
     - ``g_link[5].u_cds.offset_q[0]$_DFFE_PP0P_`` to ``g_link[5].u_cds.base_q[16]$_DFFE_PP0P_``
     - 21 + 2
     - 10.92 + 0.29
     - 0.02
     - -0.31
     - 3 at ``_27269_/COUT``
     - 0.02 ns, 135 fF from ``rebuffer15651/Y``
     - 12.46 ns (80 MHz)
   * - CDS to CDS
     - A, 3
     - -2.390
     - ``g_link[5].u_cds.offset_q[0]$_DFFE_PP0P_`` to ``g_link[5].u_cds.base_q[15]$_DFFE_PP0P_``
     - 22 + 2
     - 10.93 + 0.29
     - 0.02
     - -0.31
     - 3 at ``_27269_/COUT``
     - 0.02 ns, 135 fF from ``rebuffer15651/Y``
     - 12.46 ns (80 MHz)
   * - FIFO core side to sequencer
     - A, 3
     - -1.206
     - ``g_link[14].u_fifo.flushing_q$_DFF_PN0_`` to ``u_line_seq.pop_q[15]$_DFF_PP0_``
     - 11 + 17
     - 5.01 + 4.91
     - 0.55
     - -0.31
     - 8 at ``rebuffer13778/Y``
     - 0.12 ns, 205 fF from ``rebuffer9719/Y``
     - 11.24 ns (89 MHz)
   * - FIFO core side to sequencer
     - A, 3
     - -1.168
     - ``g_link[14].u_fifo.flushing_q$_DFF_PN0_`` to ``u_line_seq.pop_q[14]$_DFF_PP0_``
     - 11 + 16
     - 5.14 + 4.77
     - 0.55
     - -0.31
     - 8 at ``rebuffer13778/Y``
     - 0.12 ns, 205 fF from ``rebuffer9719/Y``
     - 11.20 ns (89 MHz)
   * - bank to reader
     - A, 3
     - -0.682
     - ``g_bank[0].u_bank.drive_q[1]$_DFF_PP0_`` to ``u_reader.out_data_q[32]$_DFFE_PP_``
     - 6 + 23
     - 2.30 + 6.96
     - 0.19
     - -0.29
     - 15 at ``rebuffer1705/X``
     - 0.05 ns, 126 fF from ``load_slew14101/X``
     - 10.70 ns (93 MHz)
   * - bank to reader
     - A, 3
     - -0.229
     - ``g_bank[0].u_bank.drive_q[1]$_DFF_PP0_`` to ``u_reader.store_q[98]$_DFFE_PP_``
     - 4 + 23
     - 1.82 + 6.96
     - 0.19
     - -0.30
     - 15 at ``rebuffer1705/X``
     - 0.05 ns, 126 fF from ``load_slew14101/X``
     - 10.24 ns (98 MHz)
   * - bound: register port fields, one core period
     - A, 3
     - -0.776
     - ``u_reg_port.addr_q[4]$_DFFE_PP_`` to ``u_reg_port.rdata_q[5]$_DFFE_PP_``
     - 8 + 12
     - 5.46 + 4.38
     - 0.35
     - +0.00
     - 15 at ``rebuffer6706/X``
     - 0.10 ns, 211 fF from ``load_slew17381/X``
     - 10.78 ns (93 MHz)
   * - bound: register port fields, one core period
     - A, 3
     - -0.528
     - ``u_reg_port.addr_q[4]$_DFFE_PP_`` to ``u_reg_port.rdata_q[8]$_DFFE_PP_``
     - 9 + 12
     - 5.38 + 3.96
     - 0.25
     - +0.00
     - 13 at ``rebuffer7524/X``
     - 0.10 ns, 201 fF from ``load_slew18004/X``
     - 10.53 ns (95 MHz)
   * - port budget: AXI4-Stream port to reader
     - A, 3
     - -0.901
     - ``m_axis_tready`` to ``u_reader.store_count_q[2]$_DFF_PP0_``
     - 6 + 4
     - 2.47 + 1.06
     - 0.05
     - -0.37
     - 10 at ``rebuffer6045/Y``
     - 0.02 ns, 111 fF from ``rebuffer6045/Y``
     - 10.93 ns (92 MHz)
   * - port budget: AXI4-Stream port to reader
     - A, 3
     - -0.592
     - ``m_axis_tready`` to ``u_reader.store_read_q[2]$_DFFE_PP0P_``
     - 6 + 4
     - 2.10 + 1.06
     - 0.05
     - -0.40
     - 10 at ``rebuffer6045/Y``
     - 0.02 ns, 111 fF from ``rebuffer6045/Y``
     - 10.61 ns (94 MHz)
   * - register file to register file
     - A, 3
     - -1.221
     - ``u_regs.count_q[34]$_DFFE_PP0P_`` to ``u_regs.count_q[63]$_DFFE_PP0P_``
     - 30 + 1
     - 9.87 + 0.31
     - 0.01
     - -0.33
     - 5 at ``u_regs.count_q[34]$_DFFE_PP0P_/Q``
     - 0.00 ns, 26 fF from ``u_regs.count_q[34]$_DFFE_PP0P_/Q``
     - 11.26 ns (89 MHz)
   * - register file to register file
     - A, 3
     - -1.051
     - ``u_regs.count_q[96]$_DFFE_PP0P_`` to ``u_regs.count_q[127]$_DFFE_PP0P_``
     - 32 + 2
     - 9.22 + 0.77
     - 0.01
     - -0.33
     - 5 at ``u_regs.count_q[96]$_DFFE_PP0P_/Q``
     - 0.00 ns, 50 fF from ``rebuffer9680/X``
     - 11.08 ns (90 MHz)
   * - reset: reset synchronizer to FIFO core side (recovery)
     - A, 3
     - -0.866
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_link[12].u_fifo.rd_gray_q[1]$_DFFE_PN1P_``
     - 3 + 31
     - 1.19 + 9.32
     - 0.09
     - -0.38
     - 11 at ``rebuffer10059/X``
     - 0.02 ns, 77 fF from ``load_slew18359/X``
     - 10.89 ns (92 MHz)
   * - reset: reset synchronizer to FIFO core side (recovery)
     - A, 3
     - -0.836
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_link[14].u_fifo.rd_address_q[3]$_DFFE_PN0P_``
     - 3 + 31
     - 1.19 + 9.32
     - 0.09
     - -0.39
     - 11 at ``rebuffer10059/X``
     - 0.02 ns, 77 fF from ``load_slew18359/X``
     - 10.86 ns (92 MHz)
   * - reset: reset synchronizer to bank (recovery)
     - A, 3
     - -1.451
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_bank[4].u_bank.drive_q[0]$_DFF_PP0_``
     - 2 + 33
     - 1.00 + 9.99
     - 0.20
     - -0.47
     - 20 at ``rebuffer10670/X``
     - 0.04 ns, 104 fF from ``load_slew18350/X``
     - 11.50 ns (87 MHz)
   * - reset: reset synchronizer to bank (recovery)
     - A, 3
     - -1.450
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_bank[4].u_bank.read_select_q[0]$_DFF_PP0_``
     - 2 + 33
     - 1.00 + 9.99
     - 0.20
     - -0.47
     - 20 at ``rebuffer10670/X``
     - 0.04 ns, 104 fF from ``load_slew18350/X``
     - 11.49 ns (87 MHz)
   * - sequencer to sequencer
     - A, 3
     - -0.568
     - ``u_line_seq.position_q[0]$_DFFE_PP0P_`` to ``u_line_seq.mismatch_q$_DFF_PP0_``
     - 11 + 16
     - 4.76 + 4.35
     - 0.27
     - -0.31
     - 8 at ``rebuffer4470/Y``
     - 0.12 ns, 210 fF from ``rebuffer9103/Y``
     - 10.59 ns (94 MHz)
   * - CDS to CDS
     - B, 3
     - -2.440
     - ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_`` to ``g_link[13].u_cds.base_q[15]$_DFFE_PP0P_``
     - 22 + 1
     - 11.17 + 0.23
     - 0.01
     - -0.32
     - 2 at ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_/Q``
     - 0.01 ns, 42 fF from ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_/Q``
     - 12.52 ns (80 MHz)
   * - CDS to CDS
     - B, 3
     - -2.402
     - ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_`` to ``g_link[13].u_cds.base_q[14]$_DFFE_PP0P_``
     - 20 + 0
     - 11.69 + 0.00
     - 0.01
     - -0.32
     - 2 at ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_/Q``
     - 0.01 ns, 42 fF from ``g_link[13].u_cds.sample_q[0]$_DFFE_PP0P_/Q``
     - 12.48 ns (80 MHz)
   * - FIFO core side to sequencer
     - B, 3
     - -1.652
     - ``g_link[14].u_fifo.rd_address_q[1]$_DFFE_PN0P_`` to ``u_line_seq.half_state_q[0][0]$_DFFE_PP0P_``
     - 21 + 13
     - 6.98 + 3.44
     - 0.15
     - -0.28
     - 20 at ``rebuffer9700/Y``
     - 0.04 ns, 97 fF from ``load_slew17306/X``
     - 11.70 ns (85 MHz)
   * - FIFO core side to sequencer
     - B, 3
     - -1.599
     - ``g_link[14].u_fifo.rd_address_q[1]$_DFFE_PN0P_`` to ``u_line_seq.half_state_q[1][0]$_DFFE_PP0P_``
     - 21 + 13
     - 6.85 + 3.53
     - 0.15
     - -0.28
     - 12 at ``rebuffer15525/Y``
     - 0.04 ns, 97 fF from ``load_slew17306/X``
     - 11.65 ns (86 MHz)
   * - bound: register port fields, one core period
     - B, 3
     - -0.660
     - ``u_reg_port.addr_q[0]$_DFFE_PP_`` to ``u_reg_port.rdata_q[1]$_DFFE_PP_``
     - 6 + 14
     - 4.72 + 4.83
     - 0.20
     - +0.00
     - 15 at ``rebuffer6457/Y``
     - 0.08 ns, 163 fF from ``rebuffer4545/Y``
     - 10.66 ns (94 MHz)
   * - bound: register port fields, one core period
     - B, 3
     - -0.622
     - ``u_reg_port.addr_q[0]$_DFFE_PP_`` to ``u_reg_port.rdata_q[10]$_DFFE_PP_``
     - 8 + 13
     - 4.91 + 4.55
     - 0.22
     - +0.00
     - 15 at ``rebuffer6457/Y``
     - 0.08 ns, 163 fF from ``rebuffer4545/Y``
     - 10.62 ns (94 MHz)
   * - port budget: AXI4-Stream port to reader
     - B, 3
     - -1.026
     - ``m_axis_tready`` to ``u_reader.store_count_q[2]$_DFF_PP0_``
     - 6 + 5
     - 2.34 + 1.17
     - 0.09
     - -0.48
     - 12 at ``rebuffer116/Y``
     - 0.04 ns, 98 fF from ``rebuffer1385/Y``
     - 11.06 ns (90 MHz)
   * - port budget: AXI4-Stream port to reader
     - B, 3
     - -0.808
     - ``m_axis_tready`` to ``u_reader.out_data_q[10]$_DFFE_PP_``
     - 1 + 8
     - 0.53 + 2.43
     - 0.14
     - -0.53
     - 12 at ``rebuffer116/Y``
     - 0.04 ns, 98 fF from ``rebuffer1385/Y``
     - 10.83 ns (92 MHz)
   * - register file to register file
     - B, 3
     - -1.141
     - ``u_regs.count_q[96]$_DFFE_PP0P_`` to ``u_regs.count_q[127]$_DFFE_PP0P_``
     - 32 + 1
     - 9.63 + 0.36
     - 0.01
     - -0.34
     - 5 at ``u_regs.count_q[96]$_DFFE_PP0P_/Q``
     - 0.00 ns, 45 fF from ``rebuffer9548/X``
     - 11.18 ns (89 MHz)
   * - register file to register file
     - B, 3
     - -1.071
     - ``u_regs.count_q[96]$_DFFE_PP0P_`` to ``u_regs.count_q[126]$_DFFE_PP0P_``
     - 32 + 1
     - 9.56 + 0.36
     - 0.01
     - -0.34
     - 5 at ``u_regs.count_q[96]$_DFFE_PP0P_/Q``
     - 0.00 ns, 45 fF from ``rebuffer9548/X``
     - 11.10 ns (90 MHz)
   * - reset synchronizer to bank
     - B, 3
     - -0.904
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_bank[3].u_bank.u_sram.u_read_gate.u_cell``
     - 3 + 28
     - 1.89 + 7.37
     - 0.28
     - -0.78
     - 16 at ``rebuffer9897/X``
     - 0.03 ns, 107 fF from ``rebuffer9862/X``
     - 10.93 ns (91 MHz)
   * - reset synchronizer to bank
     - B, 3
     - -0.889
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_bank[1].u_bank.u_sram.u_read_gate.u_cell``
     - 3 + 28
     - 1.87 + 7.37
     - 0.28
     - -0.78
     - 16 at ``rebuffer9897/X``
     - 0.03 ns, 107 fF from ``rebuffer9862/X``
     - 10.92 ns (92 MHz)
   * - reset: reset synchronizer to FIFO core side (recovery)
     - B, 3
     - -1.095
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_link[15].u_fifo.rd_gray_q[1]$_DFFE_PN1P_``
     - 3 + 36
     - 1.36 + 9.35
     - 0.23
     - -0.33
     - 14 at ``rebuffer10218/X``
     - 0.02 ns, 132 fF from ``rebuffer10250/X``
     - 11.13 ns (90 MHz)
   * - reset: reset synchronizer to FIFO core side (recovery)
     - B, 3
     - -1.092
     - ``u_core_reset_sync.u_sync.sync_q$_DFF_PN0_`` to ``g_link[15].u_fifo.u_wr_gray_sync.meta_q[0]$_DFF_PN1_``
     - 3 + 36
     - 1.36 + 9.35
     - 0.22
     - -0.33
     - 14 at ``rebuffer10218/X``
     - 0.02 ns, 132 fF from ``rebuffer10250/X``
     - 11.13 ns (90 MHz)
   * - sequencer to sequencer
     - B, 3
     - -0.819
     - ``u_line_seq.position_q[0]$_DFFE_PP0P_`` to ``u_line_seq.mismatch_q$_DFF_PP0_``
     - 11 + 18
     - 4.52 + 5.00
     - 0.28
     - -0.29
     - 10 at ``rebuffer14784/Y``
     - 0.07 ns, 144 fF from ``rebuffer8939/Y``
     - 10.84 ns (92 MHz)
   * - sequencer to sequencer
     - B, 3
     - -0.583
     - ``u_line_seq.line_pop_q$_DFF_PP0_`` to ``u_line_seq.pop_q[13]$_DFF_PP0_``
     - 10 + 16
     - 4.94 + 4.09
     - 0.43
     - -0.39
     - 13 at ``rebuffer15013/Y``
     - 0.08 ns, 193 fF from ``rebuffer9614/Y``
     - 10.60 ns (94 MHz)

Stages are counted as cell arcs from the startpoint's clock pin to the
endpoint. Buffers are the repair buffers that the layout flow added
(``rebuffer``, ``load_slew``, ``wire``, ``max_cap``, ``hold``, ``input`` and
``output`` cells), and the logic is every other cell. Clock skew is the capture
clock's latency less the launch clock's. The core period carried is the period
at which the path would just pass on the same layout: the slack divided by
0.97 of a period for a whole-cycle path, by 0.47 for a path launched on the
falling edge, and taken whole for a bound of one core period, which has no
uncertainty.

CDS to CDS
   The subtraction of the reset sample from the offset (``offset_q`` or
   ``sample_q`` to ``base_q``) is an 18-bit ripple chain of full adders: 20 to
   22 logic stages and 10.9 to 11.7 ns of cell delay, with almost no wire. It
   fails at every point, and carries 12.46 ns (80 MHz) on A and 12.52 ns on B.
   Synthesis met 13.333 ns with it and had no cause to build a faster adder.
   A trial synthesis of ``roa_cds`` alone at the slow corner (5% derate, no
   wires) gave a worst arrival of 12.72 ns for a 13.333 ns clock, 9.06 ns for
   10 ns and 6.68 ns for 8 ns, in 3,312, 3,348 and 3,456 um2 per subtractor.

Register file to register file
   The 32-bit counters of ``u_regs`` (``count_q``) increment through 30 to 32
   logic stages, 9.2 to 9.9 ns. They carry 11.26 ns (89 MHz) on A and 11.18 ns
   on B, and are the same kind of path as the CDS.

FIFO core side to sequencer, and sequencer to sequencer
   The sequencer gathers the head status of the 16 FIFOs along the west edge
   (valid, flushing, word type) and sends back 16 pops. These paths hold 11 to 21
   logic stages (4.5 to 7.0 ns) and 13 to 18 repair buffers (3.4 to 5.0 ns).
   The worst carries 11.24 ns (89 MHz) on A and 11.70 ns (85 MHz) on B, where it
   ends at the half states.

Core reset
   The second stage of ``u_core_reset_sync`` reaches about 2,800 reset pins
   through 28 to 36 repair buffers (7.4 to 10.0 ns). The recovery checks at the
   banks and at the FIFO read sides carry 11.50 ns (87 MHz) on A and 11.13 ns on
   B. On B the same net also misses at the clock gates of the SRAM read ports
   (class "reset synchronizer to bank"), which it holds open during the reset.

Register port fields
   The bound of one core period from the held address in ``reg_clk`` to the
   read data register in ``core_clk`` covers the address decode and the 32-bit
   read multiplexer over the register file: 6 to 9 logic stages and 12 to 14
   buffers. It carries 10.78 ns (93 MHz) on A and 10.66 ns on B.

AXI4-Stream port
   ``m_axis_tready`` keeps its released 6.0 ns budget at points 1 to 3, which
   leaves 4 ns of a 10 ns period for the credit and store count logic of the
   reader. It carries 10.93 ns (92 MHz) on A and 11.06 ns (90 MHz) on B. At
   point 4 the budget scales to 5.0 ns and the class passes.

Bank to reader
   On A only, ``drive_q`` of each bank gates its 32 capture bits, and the OR of
   the eight banks crosses the die to the reader's store and output registers
   at the east edge: 4 to 6 logic stages and 23 buffers (7.0 ns). It carries
   10.70 ns (93 MHz). On B it passes at every point.

The SRAM macro
--------------

.. list-table:: SRAM figures of its typical Liberty, ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``
   :header-rows: 1

   * - Figure
     - Liberty (ns)
     - With the 10% late derate (ns)
   * - clock to dout
     - 0.383 to 0.529
     - 0.421 to 0.582
   * - setup of addr
     - 0.103
     -
   * - hold of addr
     - -0.056
     -
   * - setup of din
     - 0.103
     -
   * - hold of din
     - -0.056
     -
   * - setup of wmask
     - 0.103
     -
   * - hold of wmask
     - -0.056
     -
   * - setup of csb
     - 0.103
     -
   * - hold of csb
     - -0.056
     -
   * - minimum period
     - 1.956
     -
   * - minimum pulse width
     - 0.978
     -

.. list-table:: Worst setup slack at the SRAM pins, ns (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Pins
     - Point 1
     - Point 2
     - Point 3
     - Point 4
     - Stages at point 3
     - Clock skew at point 3
     - Core period carried
     - Hold at ff, point 3
   * - A read data
     - +1.316
     - +0.898
     - +0.376
     - +0.898
     - 12
     - -0.40
     - 9.20 ns
     - +5.230
   * - A write address
     - +7.579
     - +6.717
     - +5.639
     - +6.717
     - 8
     - -0.31
     - 4.19 ns
     - +0.178
   * - A write data
     - +7.511
     - +6.649
     - +5.571
     - +6.649
     - 8
     - -0.34
     - 4.26 ns
     - +0.224
   * - A write mask
     - +9.467
     - +8.605
     - +7.527
     - +8.605
     - 5
     - -0.24
     - 2.24 ns
     - +0.170
   * - A write select
     - +8.619
     - +7.757
     - +6.679
     - +7.757
     - 7
     - -0.32
     - 3.11 ns
     - +0.382
   * - A read address
     - +6.813
     - +5.951
     - +4.873
     - +5.951
     - 14
     - -0.10
     - 4.98 ns
     - +0.246
   * - A read select
     - +8.421
     - +7.559
     - +6.481
     - +7.559
     - 8
     - -0.20
     - 3.32 ns
     - +0.353
   * - B read data
     - +2.766
     - +2.348
     - +1.826
     - +2.348
     - 7
     - -0.23
     - 6.12 ns
     - +5.202
   * - B write address
     - +8.531
     - +7.669
     - +6.591
     - +7.669
     - 6
     - -0.38
     - 3.21 ns
     - +0.208
   * - B write data
     - +7.948
     - +7.086
     - +6.008
     - +7.086
     - 7
     - -0.42
     - 3.81 ns
     - +0.179
   * - B write mask
     - +9.713
     - +8.851
     - +7.773
     - +8.851
     - 4
     - -0.33
     - 1.99 ns
     - +0.218
   * - B write select
     - +8.425
     - +7.563
     - +6.485
     - +7.563
     - 8
     - -0.42
     - 3.31 ns
     - +0.325
   * - B read address
     - +6.896
     - +6.034
     - +4.956
     - +6.034
     - 12
     - -0.29
     - 4.89 ns
     - +0.374
   * - B read select
     - +8.462
     - +7.600
     - +6.522
     - +7.600
     - 9
     - -0.27
     - 3.28 ns
     - +0.541

.. list-table:: Worst clock period or pulse width check at point 3 (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Revision
     - Pin
     - Required (ns)
     - Slack (ns)
   * - A
     - ``g_bank[0].u_bank.u_sram.u_macro/clk0``
     - 1.956
     - +8.044
   * - B
     - ``g_bank[0].u_bank.u_sram.u_macro/clk0``
     - 1.956
     - +8.044

The macro has a typical view only (1.8 V, 25 C), which the constraints derate
by 10% at every corner, so every SRAM figure here is an estimate. Its data
output is timed from the falling clock edge. Port 1 samples the read address on
edge E2, and ``dout1`` follows after the falling edge of that cycle. The
capture flops ``capture_q`` of the bank take it on E3, so the read data has half
a period less the port clock gate's delay. At point 3 the worst read path of A
reads::

                        5.0000    5.0000   clock core_clk (fall edge)
         2    0.0106    0.4499    8.3295 v g_bank[6].u_bank.u_sram.u_read_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
         1    0.0114    0.4813    8.8111 ^ g_bank[6].u_bank.u_sram.u_macro/dout1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
         1    0.0232    0.2621   12.0849 ^ load_slew18819/X (sky130_fd_sc_hd__buf_4)
                        0.0026   12.0875 ^ g_bank[6].u_bank.capture_q[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                       -0.2493   12.4635   library setup time
                                  0.3760   slack (MET)

The read data path therefore carries 9.20 ns (109 MHz) on A and 6.12 ns
(163 MHz) on B on the released layouts. On A the ``dout1`` nets of the worst
bank hold eleven repair buffers (3.3 ns with their wires) between the macro and
the capture flops, which are meant to sit at its pins. On B the worst holds six. With the capture
flop at the pin, the path would take the clock-to-output delay (0.48 ns), the
flop's setup (0.25 ns), the later clock of the macro behind its gate (0.40 ns
less 0.08 ns of common path) and a short wire (about 0.05 ns), 1.10 ns in all,
against 0.47 of a period: 2.34 ns. The macro's own checks need a period of
1.956 ns and a pulse of 0.978 ns (+8.044 ns of slack at point 3). The address,
data, mask and select pins are timed over a whole cycle and carry 2.0 to 5.0 ns
on the released layouts. The hold checks at the SRAM pins at ff, point 3, pass
by 0.170 ns or more.

Fixes and their cost
--------------------

Every fix below stays in front of the banks or in the register and reset
logic, except the last option for the bank to reader class. The line latency
is counted from the last bank write (E0), so a stage ahead of the banks does not
change it. It stays at five edges against the limit of six. Pops stay at most
one every second core cycle, and a line still leaves in 1,024 consecutive beats.
The cell areas assume about 25 um2 for a scan flop with reset
(``sdfrtp_1``) and count the flops alone.

.. list-table:: Fixes of the failing classes
   :header-rows: 1

   * - Class
     - Fix
     - Kind
     - Line latency
     - Cells
   * - CDS to CDS
     - synthesize for the new period, as in the trial above; in the RTL, the
       subtraction can instead take the two cycles between pops
     - synthesis, or RTL retiming
     - none
     - 0.6 to 2.3 thousand um2 over the 16 subtractors by the trial
   * - register file counters
     - synthesize for the new period, or split each counter at bit 16 with a
       registered carry
     - synthesis, or RTL pipeline stage
     - none
     - 5 flops for the split
   * - FIFO core side to sequencer, sequencer
     - register each FIFO's head status beside the sequencer one cycle
       earlier, and keep a copy of each pop beside its FIFO. The extra cycle in
       the pointer round trip is 0.3 link word at 100 MHz, which the entry of
       margin in the deskew depth covers, but the round trip in the
       specification (Deskew FIFO) must be worked again.
     - RTL retiming, duplication
     - none
     - about 64 flops, 1,600 um2
   * - core reset
     - give each region (banks, FIFO read sides, CDS, reader, register file) a
       flop of its own after ``u_core_reset_sync``, all at one depth, so that
       every unit still leaves reset in the same cycle; or let the layout build
       the reset net as a balanced tree
     - duplication, or placement
     - none; the core reset is released one cycle later, inside the 80 ns of
       margin of its 200 ns minimum length
     - about 32 flops, 800 um2
   * - register port fields
     - register the decoded read select in ``core_clk`` after the request
       synchronizer, so that an access takes one core cycle more
     - RTL pipeline stage
     - none
     - about 48 flops, 1,200 um2
   * - AXI4-Stream port
     - take ``m_axis_tready`` into a register with a one-beat skid buffer, which
       keeps full throughput; or scale its budget with the period, as at
       point 4
     - RTL pipeline stage, or a new budget
     - none while ``m_axis_tready`` is high
     - about 70 flops and 67 multiplexers, 2,500 um2
   * - bank to reader (A)
     - a copy of ``drive_q`` for each byte of the capture register, and the
       reader placed nearer the banks; only if that fails, a register after
       the OR of the banks
     - duplication and placement; a pipeline stage as the last resort
     - none; six edges of six with the stage
     - 24 flops, or 72 with the stage

Together the RTL fixes add about 250 to 300 flops with their multiplexers,
some 10,000 um2 or 2% of the cell area (490,975 um2 on A, 487,309 um2 on B in
the release 1.2 run). Over the cores of 5,965,285 um2 (A) and 5,468,196 um2 (B)
that raises the utilization by about 0.2 points from the 40.9% and 45.8% of the
release 1.2 run, so both outlines hold them at their starting utilization of
44% and 48%. Revision B's routing is the more crowded (8,270 tracks of global
route overflow against 3,741 on A), so the duplicated nets should be tried on
B first. At about 3.5 uW per flop clock pin at 75 MHz, as measured in the power
breakdown, the flops add about 1.1 mW at 75 MHz and 1.4 mW at 100 MHz.

Power at each point
-------------------

The tables split sign-off's power table of the release 1.2 workload run
(``power/instances.tsv`` of each sign-off folder, typical corner) by what drives
each part, and scale each part to the point. The clock trees named after a
clock and the internal power of the flops, latches and clock gates on it scale
with that clock. The SRAM macros, the trees behind the SRAM port and FIFO entry
gates, and the switching of logic and nets follow the work per line, because
the gates open only for accesses and every line toggles the same data. That work
is set by the line rate of the links, so it stays at points 1 to 3 and rises by
20% at point 4, where the links run at 36 MHz. Leakage and the fixed 40 mW
allowance of the eight SRAMs do not scale. The flops' internal power includes a
small share of data pin power, which is scaled with their clock.

.. list-table:: Power table of the release 1.2 workload run at 75 MHz, by what drives it, mW (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Part
     - A
     - B
   * - SRAM macros (accesses per line)
     - 7.70
     - 7.70
   * - logic and nets (work per line)
     - 8.35
     - 8.60
   * - core clock tree
     - 8.10
     - 8.00
   * - core register and gate clock pins
     - 12.72
     - 12.72
   * - link clock tree
     - 1.97
     - 1.80
   * - link register and gate clock pins
     - 3.46
     - 3.45
   * - register clock tree
     - 0.13
     - 0.17
   * - register port clock pins
     - 0.08
     - 0.08
   * - leakage
     - 0.14
     - 0.14

.. list-table:: Expected workload power with the 40 mW allowance, mW (``make speed-study``, commit 9a83192, 2026-12-26)
   :header-rows: 1

   * - Point
     - A
     - B
   * - 1
     - 84.96
     - 84.96
   * - 2
     - 86.81
     - 86.80
   * - 3
     - 89.59
     - 89.56
   * - 4
     - 91.15
     - 91.16

At 75 MHz the split gives the signed-off 82.65 and 82.66 mW. Every point is
above the 84 mW of release 1.2's power target, by 0.96 mW at point 1 and by
5.6 mW at point 3 on A. A faster grade therefore needs the second step of the
power plan (clock gates for the core register groups that seldom load, up to
8.54 mW of register clock pins at 75 MHz) or a new power target. The fixes
above add about 1.4 mW more at 100 MHz.

Conclusion
----------

.. list-table:: Highest core frequency
   :header-rows: 1

   * - Way
     - Highest core frequency
     - Class that sets it
   * - a new synthesis and layout of the same RTL for the new period
     - about 90 MHz (11.111 ns, point 2), an estimate
     - FIFO core side to sequencer, which carries 11.70 ns (85 MHz) on B's
       released layout, with the core reset's recovery close behind (11.50 ns
       on A)
   * - RTL changes that keep the line latency at five edges and the 1,024-cycle
       line
     - about 100 MHz (10 ns, point 3), an estimate; the same layout would carry
       109 MHz on its SRAM read path
     - the SRAM read data path of A, 9.20 ns, half a period behind the port
       clock gate; with the capture flops at the pins, the next classes are
       those that pass at 10 ns and were not timed below it
   * - the SRAM alone, by its typical Liberty with the 10% derate
     - about 430 MHz (2.34 ns); its own period checks allow 511 MHz (1.956 ns)
     - the half-cycle read data path from ``dout1`` to the capture flops

With a new layout of the same RTL, synthesis can build faster adders for the
CDS subtractors and the counters (the trial met 8 ns for ``roa_cds`` alone).
The classes that remain are wire and buffer bound on the released layouts, and
at 100 MHz they miss by 0.57 to 1.65 ns, all but the port class with 12 to 36
repair buffers on their paths, so a new placement alone is not expected to
reach point 3. Point 2 misses by 0.13 ns on A's FIFO to sequencer class, by
0.37 ns on A's reset and by 0.57 ns on B's FIFO to sequencer class, which a
layout built for 11.111 ns can be expected to recover but was not shown to.

The RTL changes listed above remove every class that fails at point 3 without
touching the read pipeline. The SRAM's own limit lies far above either figure,
but it rests on a typical-only view and is an estimate.

What was run and what was not
-----------------------------

On 2026-12-26 ``make speed-timing`` ran the ten sessions on release 1.2's clean
build, two at a time on four threads each, at commit 0e8e26e of the scripts;
``make speed-tables`` then wrote the tables at commit 9a83192, whose scripts
time the same way. A first pass had stopped on revision B, because its flow
keeps no SRAM abstract, and the timer had put a warning for an unknown report
field into the path reports, which the parser refused; both were mended and
every session run again. In each session the failing endpoints added up to the
timer's TNS within the parser's tolerance (0.01 ns, plus 0.05 ps per endpoint
for the rounding of the report).

The trial synthesis of the CDS subtractor ran on 2026-12-26 on the RTL of
release 1.2 (``rtl/roa_cds.sv`` is unchanged since), with the synthesis tool of
``tools/README.rst`` on that file alone, the slow corner's cell Liberty and the
technology LEF, and a clock of 13.333, 10 or 8 ns with zero port delays. Its
netlists were timed in OpenSTA at the slow corner with a 5% late derate and no
wires. It used none of the project's synthesis settings (kept registers, scan,
clock gates), so its areas compare with each other and not with the block's.

``make speed-study-selftest`` shows each script failing on a bad case in
``tests/cases/speed_study``, with exit status 1 and these lines::

    write_constraints: FAIL: tests/cases/speed_study/constraints/roa_func.sdc: reg_period is not set, expected 40.0
    Error: time_point.tcl, 61 speed study: 40089 loaded drivers lack parasitics
    tabulate: FAIL: tests/cases/speed_study/reports/a/point1_ss_100C_1v60/paths.rpt:1: the report ends inside a path

These were not done:

* No layout was built for any point, so the frequencies for a new layout and
  for RTL changes are estimates from the released layouts and from one trial
  synthesis of the CDS subtractor alone, without wires.
* ``shift`` and ``capture`` were not timed, nor setup at tt or ff, nor hold at
  points other than 3.
* Paths that pass at 10 ns were timed only at the SRAM pins, so the classes
  that would limit the block above 100 MHz are not known.
* The power figures scale the release 1.2 workload run by the clocks and assume
  that the bench's lines per second follow the link clock. No power run was
  made at any point, and glitch power is not in any figure.
* The SRAM figures rest on its typical view with the constraints' 10% derate.

