Sign-off of release 1.2
=======================

Release 1.2 rests on this run. It was made on a clean checkout of commit
8048dee with an empty build folder, on 8 threads for the layouts and each
sign-off, on 2026-12-26:

* ``make signoff``, from 16:11:40 to 18:31:13 UTC: synthesis of the new netlist,
  both revisions laid out from it on the released floorplans, the whole
  sign-off of each in turn, then the own checks of both layouts. Result:
  18 passed, 0 failed.
* ``make -j4 views PNR_THREADS=1``, from 16:21:59 to 16:42:19, once both layouts
  existed, in the same build folder while the sign-offs went on. Result: every
  check passes on both revisions, and each pin table equals the released one.
* ``make views-selftest``, to 16:47:22: every view check fails on each of its
  cases, as it must.

::

    SIGNOFF PASS roa_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roa_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    18 passed, 0 failed
    views of revision A: all checks pass
    views of revision B: all checks pass
    timing views of revision A: all checks pass
    timing views of revision B: all checks pass
    views self-test: every check fails on its cases
    timing views self-test: every check fails on its cases

Each sign-off ran with ``--record``, so the comparison with ``runs/signoff.csv``
was not made and the rows of both configurations were written; the file is
committed from this run. A whole sign-off of revision A on the same netlist and
layout, made in the development build before the release (without
``--record``), gave the same figures, so the layouts are repeatable at the
pinned thread count.

Commit 8048dee is the release commit. The later commits of release 1.2 add the
records of this run, the documents that quote it, and the release table's entry
for 1.2 with its checksums; no RTL, constraint, layout or sign-off file changed
after it.

Figures
-------

.. list-table:: Sign-off's figures of both revisions in this run
   :header-rows: 1

   * - Figure
     - A
     - B
   * - verdict
     - PASS
     - PASS
   * - setup slack, ``func``, ss / tt / ff (ns)
     - +0.843 / +3.719 / +4.473
     - +0.793 / +4.016 / +4.394
   * - hold slack, ``func``, ss / tt / ff (ns)
     - +0.478 / +0.179 / +0.092
     - +0.508 / +0.210 / +0.103
   * - setup slack, ``shift``, ss / tt / ff (ns)
     - +3.250 / +4.159 / +4.487
     - +2.969 / +4.016 / +4.394
   * - hold slack, ``shift``, ss / tt / ff (ns)
     - +0.478 / +0.179 / +0.092
     - +0.508 / +0.234 / +0.127
   * - setup slack, ``capture``, ss / tt / ff (ns)
     - +3.250 / +4.159 / +4.487
     - +2.969 / +4.016 / +4.394
   * - hold slack, ``capture``, ss / tt / ff (ns)
     - +0.476 / +0.179 / +0.092
     - +0.508 / +0.210 / +0.103
   * - power at the workload (tt, 5 mW counted per SRAM)
     - 82.65 mW (release 1.1: 107.74)
     - 82.66 mW (release 1.1: 106.69)
   * - pins over the slew, capacitance or fanout limits
     - 0
     - 0
   * - clock skew, port-register skew, ss (ns)
     - 0.366, 0.252
     - 0.305, 0.202
   * - clock pin slew at tt, worst of 9,241 register clock pins
     - 125.7 ps (limit 150)
     - 123.6 ps (limit 150)
   * - static drop, worst rail
     - 0.20% (3.56 mV)
     - 0.20% (3.61 mV)
   * - DRC markers, LVS, nets over an antenna rule
     - 0, pass, 0
     - 0, pass, 0
   * - registers and outputs proved equal to the RTL
     - 9,218 of 9,218, 100 of 100
     - 9,218 of 9,218, 100 of 100
   * - placed cells, cell area, utilization
     - 39,705, 490,975 um2, 40.9%
     - 39,477, 487,309 um2, 45.8%
   * - wire length, vias
     - 2,809 mm, 350,205
     - 2,827 mm, 358,821
   * - global-route overflow (last total of ``5_1_grt.log``)
     - 3,741
     - 8,270
   * - timing exceptions, endpoints under them
     - 36, 17,896 of 71,955
     - 36, 17,866 of 71,940
   * - bench: lines, branches, mutants (all, control)
     - 100%, 100%, 28 of 30, 18 of 20
     - 100%, 100%, 28 of 30, 18 of 20

The timed endpoints and the exceptions (36 against 34 in release 1.1) are
counted over the three modes now, and ``capture`` reads the crossing bounds of
``roa_common.sdc`` again. Every exception has its reason and matches a path.
The worst setup path of ``func`` at the slow corner lies in a CDS subtractor,
into its base register (from ``offset_q`` of link 5 in A, from ``sample_q`` of
link 13 in B), as in release 1.1. The static drop fell with the power.

Capture mode
------------

Sign-off timed ``capture`` at every corner on both revisions. The worst paths,
from its timing reports (``timing/capture/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table:: Worst paths of ``capture``
   :header-rows: 1

   * - Revision, check, corner
     - Slack (ns)
     - From
     - To
   * - A, setup, ss
     - +3.250
     - ``g_link[15].u_fifo.wr_gray_q[4]``
     - ``g_link[15].u_fifo.u_wr_gray_sync.meta_q[4]`` (5 ns pointer bound)
   * - A, hold, ss
     - +0.476
     - ``reg_rst_n``
     - ``u_reg_reset_sync.u_sync.sync_q`` (removal)
   * - A, hold, ff
     - +0.092
     - ``g_link[3].u_fifo.entry_q[10][4]``
     - ``g_link[3].u_fifo.entry_q[11][4]`` (scan input)
   * - A, removal, ff
     - +0.147
     - ``reg_rst_n``
     - ``u_reg_reset_sync.u_sync.sync_q``
   * - A, recovery, ss
     - +7.018
     - ``core_rst_n``
     - ``g_bank[4].u_bank.drive_q[0]``
   * - B, setup, ss
     - +2.969
     - ``g_link[5].u_fifo.wr_gray_q[4]``
     - ``g_link[5].u_fifo.u_wr_gray_sync.meta_q[4]`` (5 ns pointer bound)
   * - B, hold, ss
     - +0.508
     - ``g_bank[2].u_bank.write_pixel_q[14]``
     - ``g_bank[2].u_bank.u_sram.u_macro``
   * - B, hold, ff
     - +0.103
     - ``reg_addr[6]``
     - ``u_reg_port.addr_q[6]``
   * - B, removal, ff
     - +0.225
     - ``link_rst_n``
     - ``g_link[5].u_aligner.locked_q``
   * - B, recovery, ss
     - +9.075
     - ``core_rst_n``
     - ``g_link[15].u_fifo.rd_gray_q[1]``

The removal misses that a trial layout without repair in ``capture`` had
(``reg_rst_n`` into ``u_reg_reset_sync``, -0.648 ns at the slow corner on A, and
``link_rst_n`` into ``u_link_reset_sync`` on release 1.1's layout) are gone: the
repair behind the tree and on global routes now times all three modes, and
added the reset delay there.

Own checks
----------

Every own check of ``make signoff`` passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 11 chains
     - 11 of 11 pass on each revision (942 flops in chains 0, 1, 2, 3, 6 and
       8, 882 in 4 and 10, 881 in 5 and 7, 63 in 9)
   * - four-state simulation of the RTL
     - 10 of 10 checks
   * - SRAM port clocks (``make sram-clock``)
     - 3 of 3 cases; no port clock stopped with a row on, no two ports met
       on one row
   * - clock trees, all three modes (36 checks each)
     - pass on both; ``core_clk`` skew at ss 0.219 ns (A) and 0.305 ns (B),
       limit 0.40; every SRAM clock pin behind a port gate of its own; worst
       rising edge at an SRAM clock pin at tt 0.104 ns (A) and 0.096 ns (B),
       limit 0.15
   * - clock check self-test
     - 7 of 7 cases fail where they must, the new SRAM slew case included
   * - antenna ratios at the SRAM clock pins
     - 16 pins, 0 violations on each revision; self-test fails as it must
   * - line latency
     - 5 core cycles (limit 6)
   * - floorplan and scan targets, B's pins against A's
     - pass; self-test 9 of 9
   * - routed outline and pins of both layouts
     - pass; the wire put into the notch fails the check, as it must

The chains were stitched anew on the new netlist, whose 16 trailing-cycle
flops join the ``core_clk`` chains.

Not run or not checked
----------------------

* Metal density and fill: sign-off's DRC ran without the density rules, and
  the block carries no fill (*Integration notes*, Metal fill).
* The testbench is locked for this release, so its two known gaps stay (the
  reset-bypass sweep and the fixed clock ratios, *Verification*).
* Revision B's configuration ran the testbench, coverage and mutants in its own
  sign-off; the coverage and mutant figures of both rest on the same RTL.
