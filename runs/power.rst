Power
=====

Sign-off measured 107.74 mW on revision A and 106.69 mW on revision B in the
release 1.1 run (commit f614674, ``make signoff`` on 2026-12-26), at the
workload run of the testbench, typical corner (``tt_025C_1v80``), mode
``func``. Release 1.2 must reach at most 84 mW on both revisions at the same
run and corner. This record divides the release run's figures by unit and by
kind, ranks the steps that can recover the difference, and sets release 1.2's
figures beside them (section Release 1.2 against release 1.1).

Of each figure, 40 mW is fixed. Sign-off adds the locked 5 mW per SRAM of the
limits' ``[power]`` table to its own result, once for each of the eight macros,
and no design change moves that part. The rest is the sum of sign-off's power
table (``power/instances.tsv`` in each sign-off folder): 67.74 mW on A and
66.69 mW on B. The table holds the internal, switching and leakage power of
every instance, which the timer computed from the routed database, the typical
parasitics and the workload's activity, annotated on every pin (148,684 pins of
A and 147,788 of B). The tables below divide that sum, and their shares are
shares of it.

How the power is divided
------------------------

The tables are printed by ``scripts/power_breakdown.py`` from the sign-off
folders that the release run left:

.. code-block:: sh

   python3 scripts/power_breakdown.py A=RELEASE/build/signoff/roa_a B=RELEASE/build/signoff/roa_b

Here ``RELEASE`` is the checkout of the release run. You can give any number of
``LABEL=FOLDER`` pairs, and each gets its own columns in the order given, so the
layouts of a later release can be set beside these. The script fails, naming
the file and line, when a file is missing, a line cannot be read, or the power
table does not end with a whole line. It also fails when the power table's sum
differs from sign-off's internal, switching and leakage figures, or one of its
own tables from the power table's sum, by more than 0.01 mW, and when more than
1% of the power stays unclassified.

Units come from the RTL's instance names. A cell without a unit in its name (a
synthesis cell or a repair buffer) goes to the unit whose named cells its output
reaches first, through other unnamed cells, by the largest number of sink pins.
A sink at a flop's ``SCD`` or ``SCE`` pin counts for scan and test. A cell that
reaches no named cell goes to the unit of its drivers. On A this placed 28,086
cells carrying 7.54 mW, on B 27,975 cells carrying 7.41 mW, and it left nothing
for the rows "repair and port buffers" and "unclassified". The FIFOs' 224 write
clock gates stay with the FIFOs in the unit table, and count as clock tree in
the kind table. The clock tree row of the unit table holds the buffers and
inverters that the tree builder added and the diodes at the SRAM clock pins.
The block has no lockup latches, because each scan chain stays in one clock
domain, and the test-mode bypass of each reset synchronizer is counted with the
synchronizer.

The kinds are these:

SRAM clock pins
   The macro's Liberty, as sign-off read it (``power/macro0.lib``), charges
   13.8084 pJ on every rise and every fall of ``clk0`` and ``clk1``, under each
   of its conditions on ``csb0``, ``web0`` and ``csb1``. A deselected edge
   therefore costs as much as an access, as the review found. The workload
   drives the core clock at 1.5 x 10^8 transitions per second, which gives
   2.071 mW per pin and 33.14 mW for the 16 pins. The script computes each pin
   from the Liberty and the activity, and requires the two pins of each macro to
   equal the macro's internal power in sign-off's table within 1 uW. Port 1 also
   carries the switching power of the read data nets. The macros' leakage
   (0.018 mW each) is counted with the bank logic.

Clock tree buffers and gates
   The internal and switching power of every cell that drives a clock net. This
   is sign-off's clock group, and its sum equals sign-off's ``clock_power_mw``
   (10.16 mW on A, 9.28 mW on B).

Register clock pins
   The power table gives a flop's internal power as one figure. The script
   therefore repeats sign-off's power computation with OpenROAD's timer on the
   same database, Liberty, typical parasitics and port loads, with the
   workload's duty on every pin but no toggles on any pin off the clock nets.
   In that run a flop's internal power is the power of its clock pin. The run
   takes about a minute per layout on 4 threads and keeps its files in
   ``build/power_breakdown/LABEL``. It reproduces sign-off's 33.141 mW of SRAM
   clock power on both layouts. As a check by hand, ``u_regs.offset_q[0]``
   (``sdfrtp_1``), whose output never changes in the workload, has a clock pin
   energy of about 0.018 pJ rising and 0.029 pJ falling in Liberty, which gives
   3.5 uW at 75 MHz. The run gives 3.54 uW, as does sign-off's table for the
   whole flop.

Other switching, inside cells
   All other internal power: the data pins of flops, logic and buffers.

Other switching, on nets
   The switching power of every net that is not a clock net, the SRAM read data
   included.

Leakage
   The leakage of every cell and macro.

Results
-------

These tables are the script's output for the release run's layouts (A and B
without change 1).

.. list-table:: Power by unit, workload run, typical corner
   :header-rows: 1

   * - Unit
     - A (mW)
     - A (%)
     - B (mW)
     - B (%)
   * - word aligners (``g_link[*].u_aligner``)
     - 3.83
     - 5.7
     - 3.72
     - 5.6
   * - deskew FIFOs and their clock gates (``g_link[*].u_fifo``)
     - 4.43
     - 6.5
     - 4.38
     - 6.6
   * - CDS subtractors (``g_link[*].u_cds``)
     - 6.11
     - 9.0
     - 6.20
     - 9.3
   * - write crossbar (``u_xbar``)
     - 1.24
     - 1.8
     - 1.24
     - 1.9
   * - banks, SRAM port 0 (write)
     - 16.57
     - 24.5
     - 16.57
     - 24.8
   * - banks, SRAM port 1 (read)
     - 16.60
     - 24.5
     - 16.60
     - 24.9
   * - banks, other logic and SRAM leakage
     - 3.17
     - 4.7
     - 3.10
     - 4.6
   * - raster reader (``u_reader``)
     - 3.01
     - 4.5
     - 2.96
     - 4.4
   * - line sequencer (``u_line_seq``)
     - 0.73
     - 1.1
     - 0.77
     - 1.1
   * - registers and register port (``u_regs``, ``u_reg_port``)
     - 2.01
     - 3.0
     - 2.01
     - 3.0
   * - reset and status synchronizers
     - 0.03
     - 0.0
     - 0.03
     - 0.0
   * - scan and test
     - 0.10
     - 0.1
     - 0.09
     - 0.1
   * - clock tree (cells added by the tree builder)
     - 9.91
     - 14.6
     - 9.03
     - 13.5
   * - repair and port buffers
     - 0.00
     - 0.0
     - 0.00
     - 0.0
   * - spare, tap, fill and diode cells
     - 0.00
     - 0.0
     - 0.00
     - 0.0
   * - total of the power table
     - 67.74
     - 100.0
     - 66.69
     - 100.0

.. list-table:: Power by kind, workload run, typical corner
   :header-rows: 1

   * - Kind
     - A (mW)
     - A (%)
     - B (mW)
     - B (%)
   * - SRAM clock pins
     - 33.14
     - 48.9
     - 33.14
     - 49.7
   * - clock tree buffers and gates
     - 10.16
     - 15.0
     - 9.28
     - 13.9
   * - register clock pins
     - 14.87
     - 21.9
     - 14.88
     - 22.3
   * - other switching, inside cells
     - 2.97
     - 4.4
     - 2.88
     - 4.3
   * - other switching, on nets
     - 6.46
     - 9.5
     - 6.37
     - 9.5
   * - leakage
     - 0.14
     - 0.2
     - 0.14
     - 0.2
   * - total of the power table
     - 67.74
     - 100.0
     - 66.69
     - 100.0
   * - fixed SRAM allowance
     - 40.00
     - 
     - 40.00
     - 
   * - sign-off figure ``power_mw``
     - 107.74
     - 
     - 106.69
     - 

The register clock pins are 22% of the table. Most of them belong to registers
that run on the full core clock and seldom load:

.. list-table:: Register clock pins by unit
   :header-rows: 1

   * - Unit
     - A (mW)
     - B (mW)
   * - word aligners (``g_link[*].u_aligner``)
     - 1.63
     - 1.63
   * - deskew FIFOs and their clock gates (``g_link[*].u_fifo``)
     - 2.56
     - 2.56
   * - CDS subtractors (``g_link[*].u_cds``)
     - 3.97
     - 3.97
   * - write crossbar (``u_xbar``)
     - 1.05
     - 1.05
   * - banks, other logic and SRAM leakage
     - 1.53
     - 1.53
   * - raster reader (``u_reader``)
     - 1.68
     - 1.68
   * - line sequencer (``u_line_seq``)
     - 0.43
     - 0.43
   * - registers and register port (``u_regs``, ``u_reg_port``)
     - 2.00
     - 2.00
   * - reset and status synchronizers
     - 0.03
     - 0.03
   * - all registers
     - 14.87
     - 14.88

.. list-table:: Largest register groups by clock pin power
   :header-rows: 1

   * - Registers
     - Flops
     - A (mW)
     - B (mW)
     - Output changes per clock cycle (A)
   * - ``u_reader.store_q[*]``
     - 330
     - 1.22
     - 1.22
     - 0.034
   * - ``g_link[*].u_cds.base_q[*]``
     - 288
     - 1.02
     - 1.02
     - 0.039
   * - ``u_xbar.hold_q[*]``
     - 256
     - 0.95
     - 0.95
     - 0.044
   * - ``g_link[*].u_cds.offset_q[*]``
     - 256
     - 0.91
     - 0.91
     - 0.000
   * - ``u_regs.offset_q[*]``
     - 256
     - 0.91
     - 0.91
     - 0.000
   * - ``g_link[*].u_cds.pixel_q[*]``
     - 256
     - 0.91
     - 0.91
     - 0.044
   * - ``g_link[*].u_cds.sample_q[*]``
     - 256
     - 0.91
     - 0.91
     - 0.090
   * - ``g_bank[*].u_bank.capture_q[*]``
     - 256
     - 0.76
     - 0.76
     - 0.093
   * - ``u_regs.count_q[*]``
     - 160
     - 0.57
     - 0.57
     - 0.000
   * - ``g_bank[*].u_bank.write_pixel_q[*]``
     - 128
     - 0.38
     - 0.38
     - 0.088
   * - ``g_link[*].u_aligner.word_data_q[*]``
     - 256
     - 0.36
     - 0.36
     - 0.482
   * - ``g_link[*].u_aligner.current_q[*]``
     - 256
     - 0.36
     - 0.36
     - 0.482

The last column is the number of output changes per clock cycle. The CDS and
register offsets and the event counts never changed in the workload. The FIFO
entries show what a gate saves: their 4,032 flops behind the write gates cost
0.32 mW at their clock pins, where the 256 flops of ``u_xbar.hold_q`` cost
0.95 mW.

The review's estimate
---------------------

The design review of release 1.2 (finding P2) estimates that a clock gate on
each SRAM port brings the eight macros' Liberty power to about 4.7 mW, and to
about 8 mW with the trailing cycle that finding P1 requires, for totals of
82 mW (A) and 81 mW (B). This run's activity gives the same. Over the whole
workload run, port 0 is selected 18.45% of the time and port 1 9.23% (the
script's progress lines below). The review's 19.7% and 9.9% are shares of a
line, and the run also holds the idle start and the final register reads. Each
select toggles 1.38 x 10^7 times per second on both ports, so writes come in
pairs of cycles and reads singly. The trailing cycle then adds half to port 0's
edges and doubles port 1's, and the eight macros' clock pins cost
8 x 2.071 mW x (1.5 x 0.1845 + 2 x 0.0923) = 7.65 mW.

.. list-table:: SRAM power with gated port clocks
   :header-rows: 1

   * - Figure
     - Review (P2)
     - From this run's activity
   * - SRAM clock pins, gated, without the trailing cycle
     - about 4.7 mW
     - 4.59 mW
   * - SRAM clock pins, gated, with the trailing cycle
     - about 8 mW
     - 7.65 mW
   * - sign-off figure, A
     - 82 mW
     - 82.25 mW
   * - sign-off figure, B
     - 81 mW
     - 81.19 mW

The right-hand column replaces the 33.14 mW of SRAM clock pins by 7.65 mW and
keeps every other figure of this run. It leaves out the 16 new gates' own power
and any change of the clock tree, and it is arithmetic on this run's activity,
not a run. When release 1.2 has been signed off, the script run with both
releases' folders gives the measured difference.

Recovery plan
-------------

The steps are ranked by the power that each acts on.

.. list-table:: Steps to reach 84 mW
   :header-rows: 1

   * - Rank
     - Step
     - Acts on (A / B)
     - Expected effect
   * - 1
     - Gate each SRAM port clock, with the trailing cycle (release 1.2)
     - SRAM clock pins, 33.14 / 33.14 mW
     - about -25.5 mW, to about 82.2 / 81.2 mW
   * - 2
     - Gate the clocks of the core-clock register groups that seldom load
       (reader store, CDS base, offset, pixel and sample, crossbar hold,
       register offsets and counts, bank capture and write pixels)
     - register clock pins, 14.87 / 14.88 mW, of which 8.54 mW in the first
       ten groups above
     - most of the 8.54 mW less the gates' own power, and part of the leaf
       buffers behind the new gates
   * - 3
     - Trim the clock tree
     - clock tree buffers and gates, 10.16 / 9.28 mW
     - A's tree costs 0.88 mW more than B's on the same netlist; leaf sizes and
       counts are set again after step 2
   * - 4
     - Downsize after routing
     - repair buffers, 5.04 / 4.92 mW across the units (3.78 / 3.67 mW of them
       from timing repair)
     - limited by the setup slack at the slow corner (+0.76 ns on A), although
       the typical corner has +4.13 ns

Step 1 alone reaches the goal by this estimate, with 1.75 mW to spare on A and
2.81 mW on B. Step 2 gives the next margin, and it is a change of the RTL that
this record can give as its reason. The rest of the table offers no single
large item. Other switching on nets is 6.46 / 6.37 mW and inside cells
2.97 / 2.88 mW, spread over every unit, and leakage is 0.14 mW. The fixed
40 mW cannot be recovered.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 gates each SRAM port clock (step 1 of the plan above). Sign-off
measured 82.65 mW on revision A and 82.66 mW on revision B in the release 1.2
run (commit 8048dee, ``make signoff`` on 2026-12-26), at the same workload run,
corner and mode, against 84 mW. The tables compare the two release runs and were
printed by::

   python3 scripts/power_breakdown.py A-1.1=REL11/build/signoff/roa_a A-1.2=REL12/build/signoff/roa_a \
     B-1.1=REL11/build/signoff/roa_b B-1.2=REL12/build/signoff/roa_b

where ``REL11`` and ``REL12`` are the checkouts of the two release runs.

.. list-table:: Power by unit, release 1.1 against release 1.2, workload run, typical corner
   :header-rows: 1

   * - Unit
     - A-1.1 (mW)
     - A-1.1 (%)
     - A-1.2 (mW)
     - A-1.2 (%)
     - B-1.1 (mW)
     - B-1.1 (%)
     - B-1.2 (mW)
     - B-1.2 (%)
   * - word aligners (``g_link[*].u_aligner``)
     - 3.83
     - 5.7
     - 3.85
     - 9.0
     - 3.72
     - 5.6
     - 3.78
     - 8.9
   * - deskew FIFOs and their clock gates (``g_link[*].u_fifo``)
     - 4.43
     - 6.5
     - 4.30
     - 10.1
     - 4.38
     - 6.6
     - 4.34
     - 10.2
   * - CDS subtractors (``g_link[*].u_cds``)
     - 6.11
     - 9.0
     - 6.03
     - 14.1
     - 6.20
     - 9.3
     - 6.19
     - 14.5
   * - write crossbar (``u_xbar``)
     - 1.24
     - 1.8
     - 1.24
     - 2.9
     - 1.24
     - 1.9
     - 1.22
     - 2.9
   * - banks, SRAM port 0 (write)
     - 16.57
     - 24.5
     - 4.69
     - 11.0
     - 16.57
     - 24.8
     - 4.70
     - 11.0
   * - banks, SRAM port 1 (read)
     - 16.60
     - 24.5
     - 3.19
     - 7.5
     - 16.60
     - 24.9
     - 3.18
     - 7.5
   * - banks, other logic and SRAM leakage
     - 3.17
     - 4.7
     - 3.07
     - 7.2
     - 3.10
     - 4.6
     - 3.20
     - 7.5
   * - raster reader (``u_reader``)
     - 3.01
     - 4.5
     - 3.07
     - 7.2
     - 2.96
     - 4.4
     - 3.03
     - 7.1
   * - line sequencer (``u_line_seq``)
     - 0.73
     - 1.1
     - 0.71
     - 1.7
     - 0.77
     - 1.1
     - 0.73
     - 1.7
   * - registers and register port (``u_regs``, ``u_reg_port``)
     - 2.01
     - 3.0
     - 2.02
     - 4.7
     - 2.01
     - 3.0
     - 2.02
     - 4.7
   * - reset and status synchronizers
     - 0.03
     - 0.0
     - 0.03
     - 0.1
     - 0.03
     - 0.0
     - 0.03
     - 0.1
   * - scan and test
     - 0.10
     - 0.1
     - 0.05
     - 0.1
     - 0.09
     - 0.1
     - 0.08
     - 0.2
   * - clock tree (cells added by the tree builder)
     - 9.91
     - 14.6
     - 10.40
     - 24.4
     - 9.03
     - 13.5
     - 10.16
     - 23.8
   * - repair and port buffers
     - 0.00
     - 0.0
     - 0.00
     - 0.0
     - 0.00
     - 0.0
     - 0.00
     - 0.0
   * - spare, tap, fill and diode cells
     - 0.00
     - 0.0
     - 0.00
     - 0.0
     - 0.00
     - 0.0
     - 0.00
     - 0.0
   * - total of the power table
     - 67.74
     - 100.0
     - 42.65
     - 100.0
     - 66.69
     - 100.0
     - 42.66
     - 100.0

.. list-table:: Power by kind, release 1.1 against release 1.2, workload run, typical corner
   :header-rows: 1

   * - Kind
     - A-1.1 (mW)
     - A-1.1 (%)
     - A-1.2 (mW)
     - A-1.2 (%)
     - B-1.1 (mW)
     - B-1.1 (%)
     - B-1.2 (mW)
     - B-1.2 (%)
   * - SRAM clock pins
     - 33.14
     - 48.9
     - 7.67
     - 18.0
     - 33.14
     - 49.7
     - 7.67
     - 18.0
   * - clock tree buffers and gates
     - 10.16
     - 15.0
     - 10.71
     - 25.1
     - 9.28
     - 13.9
     - 10.47
     - 24.5
   * - register clock pins
     - 14.87
     - 21.9
     - 14.92
     - 35.0
     - 14.88
     - 22.3
     - 14.93
     - 35.0
   * - other switching, inside cells
     - 2.97
     - 4.4
     - 2.96
     - 6.9
     - 2.88
     - 4.3
     - 2.93
     - 6.9
   * - other switching, on nets
     - 6.46
     - 9.5
     - 6.24
     - 14.6
     - 6.37
     - 9.5
     - 6.52
     - 15.3
   * - leakage
     - 0.14
     - 0.2
     - 0.14
     - 0.3
     - 0.14
     - 0.2
     - 0.14
     - 0.3
   * - total of the power table
     - 67.74
     - 100.0
     - 42.65
     - 100.0
     - 66.69
     - 100.0
     - 42.66
     - 100.0
   * - fixed SRAM allowance
     - 40.00
     - 
     - 40.00
     - 
     - 40.00
     - 
     - 40.00
     - 
   * - sign-off figure ``power_mw``
     - 107.74
     - 
     - 82.65
     - 
     - 106.69
     - 
     - 82.66
     -

The SRAM clock pins fell from 33.14 to 7.67 mW on both revisions, as the
ports are now clocked only in the cycles in which they sample, the cycle after
each and the core reset. Port 0 was selected 18.45% and port 1 9.23% of the
time in both runs, so the bench's activity is the same. The 16 gates themselves
draw 0.05 mW. The clock trees cost more: 10.71 against 10.16 mW on A and 10.47
against 9.28 mW on B, by kind. The tree builder built each tree anew for the new
netlist and placement, and now reaches the 16 gate inputs about one gate delay
ahead of the registers, so that the SRAM pins behind the gates are balanced.
A's tree has 328 cells of ``clkbuf_16`` and 181 of ``clkbuf_8``, against 74 and
505 in release 1.1, and B's 195 and 205, against 259 and 74. Which of the
builder's choices cost the extra power was not traced.
Register clock pins and other switching hardly changed: the RTL added 16
trailing-cycle flops and no other logic.

The review's estimate
~~~~~~~~~~~~~~~~~~~~~

The review estimated 82 mW on A and 81 mW on B with the trailing cycle, from
about 8 mW of SRAM clock power after gating (design review P2). The SRAM figure
matched: 7.67 mW measured, 7.65 mW by the estimate of the section above. The
totals came out 0.65 mW higher on A and 1.66 mW higher on B, because the
estimate held the rest of the table at release 1.1's figures, while the new
trees cost 0.55 mW more on A and 1.19 mW more on B, as shown above. The review
also expected B about 1 mW below A, as in release 1.1; in release 1.2 the two
are within 0.02 mW.

Recovery after the gates
~~~~~~~~~~~~~~~~~~~~~~~~

With the gates the goal is met on both revisions, with 1.35 mW to spare on A
and 1.34 mW on B. The largest items left are the register clock pins
(14.92 mW on A), the clock tree (10.71 mW on A) and the SRAM clock pins. Two
flow-level steps were tried on trial layouts, and neither gained:

* Downsizing on global routes (``repair_timing -recover_power 100`` with a setup
  margin of 0.4 ns, in a session on revision B's global-route database) changed
  no cell that mattered: the cell area fell by 221 um2 of 2,814,619 and the
  flow's own power estimate stayed at 72.6 mW. The repair already gives each
  cell the smallest drive that meets its slew and setup margin.
* Area recovery in the repair after detailed routing (the first round of the
  routed repair with recovery on, revision B) changed no cell either, with the
  worst setup slack at +0.662 ns against the 0.25 ns margin plus 1% of the
  period. The setting was not kept.

Step 2 of the plan, gating the clocks of the core-clock register groups that
seldom load, would act on up to 8.54 mW of register clock pins. It is an RTL
change of some twenty gates whose enables the bench would have to cover, and it
was not made in this release: the goal was met without it, and the bench is
locked for this release. It stays the next step if more margin is needed.

What was run and what was not
-----------------------------

On 2026-12-26 the script ran on both release folders and printed the tables
above, with one clock-only power run per layout (53 s on A, about a minute on
B, 4 threads). Its progress lines on A read::

    power_breakdown: A: 479103 instances, 67.742 mW in the table, 107.742 mW signed off
    power_breakdown: A: SRAM clock pins 33.141 mW in sign-off, 33.141 mW in the rerun
    power_breakdown: A: repair and port buffers 5.04 mW across the units (rebuffer 3.78, load_slew 0.76, input 0.33 mW)
    power_breakdown: A: SRAM port 0 selected 18.45% of the time, csb0 toggles 1.384e+07 per second, mean of 8 macros
    power_breakdown: A: SRAM port 1 selected 9.23% of the time, csb1 toggles 1.384e+07 per second, mean of 8 macros
    power_breakdown: A: 28086 unnamed cells (7.54 mW) placed in units by the loads they drive, 0 unclassified

B's lines give the same SRAM figures, 4.92 mW of repair and port buffers
(rebuffer 3.67 mW) and 27,975 unnamed cells (7.41 mW).

The script was seen to fail on the case in ``tests/cases/power/truncated``, a
power table cut inside its third line, with exit status 1::

    power_breakdown: FAIL: tests/cases/power/truncated/power/instances.tsv: last line has no end, the table is cut short

Two more bad inputs, not kept, failed as well. A's power table cut after
400,000 whole lines failed against sign-off's figures (``table total 0.000 mW
differs from sign-off's 67.742 mW``), and a copy of the script that left the
SRAM leakage out of the unit table failed its own sum (``table sums to 67.6003
mW, power table 67.7421 mW``).

No sign-off or layout was run for the release 1.1 breakdown. The release 1.2
columns come from the release 1.2 run's sign-off folders; the script ran on all
four folders on 2026-12-26 with one clock-only power run per layout. The two
recovery trials ran on trial layouts of the development build, not on the
released ones. Other corners and modes, and the
layouts with change 1 (107.75 and 106.71 mW in the same run), were not divided.
Glitch power is not in sign-off's figure, because the activity comes from a run
without cell delays. The SRAM figures rest on the macro's Liberty alone, so
they are estimates, as sign-off's are.
