Parasitics of the flow against sign-off
=======================================

The flow times its repairs on two kinds of parasitics: an estimate from the
global routes with per-layer values, and its own extraction after detailed
routing. Sign-off extracts the routed layout with the kit's rules
(``rules.openrcx.sky130A.max.calibre`` at the slow corner and ``min`` at the fast
one) and its own cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and
via4 0.38 ohm). This record compares the two with sign-off's parasitics on
revision A, routing run 9, the layout of the last sign-off in *Sign-off of
revision A*, fits per-layer wire values for the estimates, and sets the flow's
extraction and repair margins.

The flow's results folder was rebuilt before the measurement was done, so run 9
was built again in a separate work folder from commit 029f0df with the same
netlist and settings, on 4 threads instead of 8. Its final DEF equals the one
that sign-off read, except for the order of the members of one group, and its
extraction equals run 9's ``6_final.spef`` on every net. Its database holds the
global routes that the flow estimated from.

What was measured
-----------------

Each set of parasitics was loaded into the timer with the cells of both corners
and sign-off's own constraints of the slow corner (its ``effective.sdc``). The
timer then reads worst slacks of +0.683 ns (setup, slow) and +0.001 ns (hold,
fast) on sign-off's parasitics, against sign-off's +0.684 ns and +0.006 ns, and
the same 64 pins over the slew limit at the slow corner. These were compared:

* the 50 longest nets by routed length, with the test controls' case analysis
  lifted: wire capacitance, the largest wire delay from the driver to a load,
  and the largest slew at a load, at both corners;
* the 50 endpoints with the least setup slack at the slow corner and the 50
  with the least hold slack at the fast corner, as sign-off's parasitics order
  them: the slack of each;
* the 64 pins that sign-off reads over the slew limit at the slow corner.

The parasitics were the global-route estimate with the platform's values
(``setRC.tcl``) and with the fitted values, and the extraction with the
platform's rules (``rcx_patterns.rules``, the flow's setting in run 9) and with
the kit's rules and sign-off's cut resistances. ``scripts/rc_compare.tcl``
measures one set, ``scripts/rc_extract.tcl`` extracts, and
``scripts/rc_table.py`` writes the tables. A second pass took the 500 longest
nets and 500 endpoints of each check, to set the margins.

Cause
-----

The flow could see sign-off's slew misses. On run 9's final global routes the
platform estimate reads 62 of the 64 pins over the limit, and the flow's own
extraction reads 61 (its final report listed 63 misses). The worst one,
``_22199_/A2`` on ``net22335``, has its driver ``load_slew22606`` 350 um from its
two loads, but the net is routed over 2,371 um. Sign-off reads 1.963 ns there,
the estimate 1.738 ns and the flow's extraction 1.564 ns. No repair acted on
these readings. The last repair of the global-route step, on the test controls,
was followed by a route that started again from nothing: the global router's
log reported that the incremental route of 0 nets had left an overflow of 1,731,
and then that it routed all nets anew because the die was too crowded.

Run 9 had no repair after detailed routing, so the detours of that last route
reached sign-off. The same route also undid part of the hold repair, which had
aimed at +0.25 ns. The flow's own report on the final routes shows::

    hold   fast    link_clk             11420    -0.020     -0.020        1

The wire values themselves are low against the kit's rules. The platform's
resistance is 0.893 ohm/um on met1 and met2 and 0.157 ohm/um on met3 and met4,
where the kit's maximum rules give 1.665 and 0.232 ohm/um. Its via3 and via4
values are 0.377 and 0.0058 ohm. On the nets longer than 200 um, the flow's
extraction with the platform's rules reads 0.75 of sign-off's resistance and
0.96 of its capacitance.

The detailed router often moves a long wire to another layer than the global
route gave it. ``m_axis_tdata[53]`` runs 981 um on met3 in the global route and
975 um on met1 as drawn, and ``net1675`` moves the other way. A net's resistance
from its global route can therefore be off by a factor of two or three either
way, and per-layer values can only set the mean right.

Fitted values
-------------

The estimate of each net is linear in the per-layer values, as long as every
corner gets the same values. ``scripts/rc_unit_spef.tcl`` writes the estimate
with one layer (or one cut) at unit value and all others at zero, which gives
the length and cut count that the estimate sees on each net.
``scripts/rc_fit.py`` fits sign-off's slow-corner capacitance and resistance of
each net to these by least squares over the 22,404 nets with 20 um or more of
estimated wire, with the cuts at sign-off's resistances. The values predict the
estimate's capacitance within 1% on all but 272 of the 34,602 nets with more
than 1 fF. The capacitance was then raised by 2% and the resistance by 20%, so
that on the 50 longest nets the estimate reads at or above sign-off on average.

.. list-table:: Wire values for estimates (slow corner of the kit's maximum rules)
   :header-rows: 1

   * - Layer
     - Fitted capacitance (fF/um)
     - Fitted resistance (ohm/um)
     - Platform capacitance (fF/um)
     - Platform resistance (ohm/um)
     - Kit rule resistance (ohm/um)
   * - met1
     - 0.149
     - 1.782
     - 0.172
     - 0.893
     - 1.665
   * - met2
     - 0.172
     - 1.295
     - 0.136
     - 0.893
     - 1.665
   * - met3
     - 0.160
     - 0.814
     - 0.215
     - 0.157
     - 0.232
   * - met4
     - 0.151
     - 0.842
     - 0.148
     - 0.157
     - 0.232

The fitted resistances of met3 and met4 are over three times the kit's value,
because a global route on met3 or met4 is often drawn on met1 or met2. The same
values serve both corners. Values that differ by corner turn the global-route
estimate to gcell centers. With the fitted values before the two factors,
``net22335`` then reads 349 fF instead of 469 fF, and a fit per corner in that
mode spread wider (on the 50 longest nets the least slew ratio fell to 0.57, and
setup read 0.49 ns pessimistic on average). The placement
wire value is the mean of the layers weighted by their share of the estimated
length (0.160 fF/um, 1.187 ohm/um).

Results
-------

Each cell gives the flow's mean value over sign-off's, the least ratio, and how
many of the 50 read below sign-off. For slack, it gives the mean of the flow's
slack less sign-off's, the most optimistic difference, and how many read
optimistic.

.. list-table:: Revision A, routing run 9, against sign-off's parasitics
   :header-rows: 1

   * - Quantity (flow against sign-off)
     - Estimate, platform values
     - Estimate, fitted values
     - Extraction, platform rules
     - Extraction, kit rules
   * - Wire capacitance ratio, slow
     - 1.11, least 0.64, 7 low
     - 1.01, least 0.59, 18 low
     - 0.91, least 0.70, 50 low
     - 0.98, least 0.79, 38 low
   * - Net delay ratio, slow
     - 0.64, least 0.17, 46 low
     - 1.52, least 0.59, 20 low
     - 0.65, least 0.47, 50 low
     - 0.94, least 0.73, 46 low
   * - Slew ratio, slow
     - 0.94, least 0.61, 33 low
     - 1.06, least 0.62, 15 low
     - 0.83, least 0.74, 50 low
     - 0.97, least 0.85, 41 low
   * - Wire capacitance ratio, fast
     - 1.32, least 0.80, 1 low
     - 1.20, least 0.74, 1 low
     - 1.08, least 0.80, 3 low
     - 0.95, least 0.75, 46 low
   * - Net delay ratio, fast
     - 1.18, least 0.33, 19 low
     - 2.73, least 1.09, 0 low
     - 1.20, least 0.83, 2 low
     - 0.91, least 0.68, 49 low
   * - Slew ratio, fast
     - 1.21, least 0.82, 10 low
     - 1.68, least 0.93, 1 low
     - 1.14, least 0.81, 3 low
     - 0.94, least 0.75, 47 low
   * - Setup slack difference (ns), slow
     - -0.125, most +0.099, 7 high
     - -0.206, most +0.027, 3 high
     - +0.020, most +0.518, 26 high
     - -0.083, most +0.245, 1 high
   * - Hold slack difference (ns), fast
     - +0.025, most +0.078, 47 high
     - +0.028, most +0.087, 45 high
     - +0.005, most +0.032, 33 high
     - +0.002, most +0.019, 36 high
   * - Sign-off's 64 slew misses read over the limit
     - 62
     - 62
     - 61
     - 64

The least ratios fall on ``net5758`` and ``m_axis_tdata[53]`` for the estimates,
whose drawn routes differ most from their global routes, and on
``clknet_4_2_0_core_clk`` for the extractions. The flow's extraction reads clock
nets lighter than sign-off does. The most optimistic setup difference of both
extractions is the path from ``scan_in[10]`` to
``g_link[13].u_fifo.u_wr_gray_sync.sync_q[2]``, whose input delay counts from a
register clock pin that the lighter clock net reaches earlier.

The fitted estimate reads at or above sign-off at the slow corner on average,
with setup 0.21 ns pessimistic. The fast corner takes the slow corner's values,
so it reads wire delay and slew high, and hold slack optimistic, because the
branches of the clock tree read long.

Residual error and margins
--------------------------

On the 500 longest nets, 85 have more than 0.5 ns of slew at the slow corner
under sign-off. There the fitted estimate reads between 0.36 and 1.5 times
sign-off's slew (5% of the nets under 0.77). Two nets read under 0.6
(``net14495`` at 0.36 and ``net13924`` at 0.56). The estimate gives them 59 and
86 fF against sign-off's 176 and 165 fF, although their global and drawn routes
are of about the same length (931 and 918 um, 773 and 681 um). A slew margin of 40% on the estimate, as the
global-route repair already keeps, covers the other 83. At the fast corner, the
24 nets with more than 0.5 ns read at least 1.25 times sign-off's slew.

On the 500 endpoints with the least hold slack at the fast corner, the fitted
estimate reads hold up to 0.100 ns optimistic (1% of them more than 0.082 ns).
Hold repair on the estimate needs a margin of at least 0.10 ns.

The extraction with the kit's rules reads the 85 slews at 0.80 of sign-off's or
more (5% under 0.92), and hold at most 0.036 ns optimistic. A repair on that
extraction after detailed routing needs a slew margin of 20% and a hold margin
of 0.04 ns. Its setup reads optimistic on 2 of the 500 endpoints, both through
the lighter clock tree: the path from ``scan_in[10]`` above (+0.245 ns) and
``u_reader.out_data_q[0]`` (+0.092 ns, launched 0.36 ns early). On 99% of the
endpoints it reads setup 0.025 ns or more pessimistic.

What was not checked
--------------------

Only revision A's run 9 was measured, in the functional mode. Revision B, the
shift mode and the typical corner were not. The fit covers the slow corner alone, and it holds
for the router's present estimate from taut routes. The
comparison of the extraction with the kit's rules used the router's own
extraction, whose engine differs from sign-off's, and was run on the rebuilt
layout. The SRAM has a typical view only, so the slacks through it are
estimates.

Use in the flow
---------------

The flow's own extraction now uses the kit's rules with sign-off's cut
resistances (``RCX_RULES`` and ``read_kit_parasitics`` in ``flow/timing.tcl``),
the maximum rules at the slow corner and the minimum rules at the fast one. A
repair on that extraction after detailed routing (``flow/detail_post.tcl``)
keeps the margins of the last section, and the final report reads both corners
on it.

Two sets of per-layer values for the estimates before routing were run through
the whole flow, in place of the platform's values, and both made the layouts
worse:

.. list-table:: Estimates with fitted values, whole flow, slack of ``core_clk`` at the slow corner (ns)
   :header-rows: 1

   * - Closure run
     - Estimate values
     - A, flow's final report
     - A, sign-off
     - B, flow's final report
   * - 2
     - platform
     - +0.590
     - +0.684
     - +0.790
   * - 3
     - fitted, as in the table above
     - +0.220
     - +0.323, and 3 clock pins over the slew limit
     - not run
   * - 4
     - fitted capacitance, the kit rules' resistance
     - +0.080
     - not run
     - -0.150

With either set, the repairs at global route buffered and sized against wire
delays that the detailed router does not keep, because it moves long wires to
other layers, and the crowded channels between the SRAMs then routed worse. The
fit is right on the mean and wrong on single nets by a factor of 0.36 to 2.7
(5% and 95% of the resistance ratio on the nets over 200 um), and the repairs
act on single nets. The estimates before routing therefore keep the platform's
values, and the correlation with sign-off is taken up after detailed routing,
where the extraction reads the layout that sign-off reads. The fitted values are
kept in this record, not in the flow; ``scripts/rc_fit.py`` writes them again
from the same inputs.

Clock trees on the two extractions
----------------------------------

Until release 1.0 the own clock check read the flow's ``6_final.spef`` at all
three corners. On the release run's layout of revision A it put the latest
``link_clk`` sink at 3.621 ns at the slow corner. The same script on sign-off's
parasitics of the slow corner put the latest sink,
``g_link[12].u_fifo.entry_q[8][6]``, at 4.184 ns, over the 4.0 ns that the check
then allowed. Long signal nets read 0.98 of sign-off's capacitance in the
comparison above, so the clock nets were compared on their own.

The inputs were the release run's final DEF of revision A (SHA-256 beginning
with 16d56fc76360), the flow's ``6_final.spef`` and ``6_final.slow.spef`` beside
it, and ``parasitics/ss_100C_1v60.spef`` of the release run's sign-off of A. On
2026-12-26 the DEF was also extracted again with the kit's maximum rules, in a
new session of the router and in OpenROAD, each with and without sign-off's cut
resistances. OpenROAD with the cut resistances wrote sign-off's file again line
for line, since sign-off runs the same extraction. A one-off script summed the
capacitance, resistance and node count of each net of each file, and fitted
per-layer values to the routed length of each net on met1 to met4. The clock
path to ``g_link[12].u_fifo.entry_q[8][6]`` was timed on each file with the
slow corner's cells and without the derate.

.. list-table:: Revision A, each extraction over sign-off's at the slow corner
   :header-rows: 1

   * - Nets
     - Quantity
     - ``6_final.spef``
     - Router, new session, sign-off's cuts
     - OpenROAD, no cut resistance
   * - 35 clock nets with the tree's non-default rule (20.8 mm, 97% on met3
       and met4, 4.01 pF under sign-off)
     - capacitance (coupling), resistance, nodes
     - 0.76 (0.55), 0.70, 0.61
     - 0.86 (0.69), 0.99, 0.76
     - 1.00 (1.00), 0.88, 0.94
   * - 1,277 other clock nets (177 mm, 44% on met3 and met4, 31.6 pF)
     - capacitance (coupling), resistance, nodes
     - 0.97 (0.78), 0.83, 0.98
     - 1.05 (0.86), 0.97, 1.00
     - 1.00 (1.00), 1.00, 0.99
   * - 3,891 signal nets over 200 um (1,531 mm, 53% on met3 and met4, 308 pF)
     - capacitance (coupling), resistance, nodes
     - 0.96 (0.95), 0.75, 0.96
     - 0.98 (0.92), 0.98, 1.15
     - 1.00 (1.00), 0.92, 0.93

The non-default rule (``CTS_NDR_0`` in the DEF) keeps 0.705 um to the next wire
on met3 and 1.24 um on met4, against 0.3 um at the default spacing. Fitted to
the routed length, sign-off reads 0.190 and 0.200 fF/um on met3 and met4 of
these nets, the router 0.162 and 0.172 in a new session and 0.144 and 0.153 in
``6_final.spef``. On signal wires at the default spacing the router and
sign-off read 0.187 and 0.188 fF/um on met3, and 0.199 and 0.218 on met4.

.. list-table:: Clock path to ``g_link[12].u_fifo.entry_q[8][6]``, slow corner, no derate (load in pF, stage delay in ns)
   :header-rows: 1

   * - Stage
     - ``6_final.spef``
     - Router, new session
     - Sign-off
   * - port ``link_clk``, driving cell and wire
     - 0.071, 0.234
     - 0.075, 0.246
     - 0.079, 0.260
   * - ``clkbuf_0_link_clk``
     - 0.239, 0.370
     - 0.263, 0.406
     - 0.292, 0.441
   * - ``clkbuf_1_0__f_link_clk``
     - 0.427, 0.478
     - 0.477, 0.551
     - 0.547, 0.620
   * - ``clkbuf_leaf_0_link_clk``
     - 0.010, 0.372
     - 0.011, 0.405
     - 0.010, 0.436
   * - clock gate of entry 8 of link 12
     - 0.032, 0.395
     - 0.033, 0.401
     - 0.036, 0.408
   * - ``clkbuf_0__00689_``
     - 0.186, 0.364
     - 0.203, 0.394
     - 0.249, 0.461
   * - ``clkbuf_2_0_0__00689_``
     - 0.361, 0.442
     - 0.368, 0.465
     - 0.393, 0.523
   * - ``clkbuf_3_0_0__00689_``
     - 0.305, 0.447
     - 0.325, 0.477
     - 0.358, 0.519
   * - the last three inverters to the flop
     - 0.479
     - 0.498
     - 0.514
   * - arrival at the flop's clock pin
     - 3.582
     - 3.843
     - 4.184

Cause
~~~~~

The difference lies in the capacitance of the trunk of each tree, not in its
resistance. The five stages that drive the long trunk nets (0.18 pF and more)
make 0.46 ns of the 0.60 ns between ``6_final.spef`` and sign-off, and 0.27 of
the 0.34 ns between the router's new session and sign-off. The slower slew that
those nets hand on to the next input makes most of the rest. These nets are the ones drawn with the
tree's non-default spacing, and on them the router reads 0.86 of sign-off's
capacitance with the same rules, most of the gap being coupling (0.69). At the
default spacing the two agree within about 2% on met3, which is what the
signal nets above showed. The cut resistances move the path by 34 ps in
OpenROAD (4.150 ns without them) and 10 ps in the router (3.834 ns without
them), because the via stacks sit near the loads, where little capacitance
follows them.

``6_final.spef`` reads lower again than the router's extraction of the same
layout in a new session (0.95 against 1.03 of sign-off's clock-net
capacitance, 0.82 against 0.97 of its resistance, 3.582 against 3.843 ns on the
path). The flow writes it in its final report, in a session that has loaded the
platform's per-layer values (via3 0.377 and via4 0.0058 ohm among them), before
the project's hook sets sign-off's cut resistances and writes
``6_final.slow.spef``. That second file equals the router's extraction in a new
session net for net. The final report's steps were replayed on its database in
a new session (on 4 threads where the flow ran 8), and the result did not
match ``6_final.spef``, so this part of the difference is measured but not
explained.

The check also read that one file, extracted with the maximum rules, at the
typical and fast corners, where sign-off extracts with the nominal and minimum
rules.

Fix
~~~

The clock check now reads, at each corner, the parasitics that sign-off
extracted for that corner from the layout that the check reads. It fails when a
corner's file is missing, when the sign-off run's record does not list the
checksum of the DEF, and when a net of a tree has no wires at some corner.
Nothing else in the project reads ``6_final.spef``. The flow's extraction was
left as it is, since the check no longer depends on it and the layout scripts
are frozen for this release.

.. list-table:: Own clock check on the release run's layouts, slow corner unless named
   :header-rows: 1

   * - Figure
     - Before (``6_final.spef`` at every corner)
     - After (sign-off's parasitics of each corner)
   * - A, latest ``link_clk`` sink
     - 3.621 ns
     - 4.184 ns
   * - A, latest ``core_clk`` sink
     - 3.171 ns
     - 3.677 ns
   * - A, ``link_clk`` skew
     - 0.361 ns
     - 0.501 ns
   * - A, ``core_clk`` skew at the fast corner
     - 0.187 ns
     - 0.133 ns
   * - B, latest ``link_clk`` sink
     - 3.011 ns
     - 3.482 ns
   * - Result
     - pass, 21 checks in each mode
     - pass, 34 checks in each mode

The "after" column comes from ``make check-clocks-a`` and
``make check-clocks-b`` on 2026-12-26, with the variables of the layout and the
sign-off run pointed at the release run's files. The insertion bound of
``link_clk`` was raised to 10.0 ns at the same time, from the derivation in
*Verification*, section Clock trees. Under the former 4.0 ns the after column
would fail on A.

Revision B was compared by totals alone: its 12 nets with the non-default rule
read 0.74 of sign-off's capacitance and 0.69 of its resistance in
``6_final.spef``, its other clock nets 0.99 and 0.82. Its paths were not timed
stage by stage. Why the router's extraction reads less coupling at the wider
spacing was not traced inside the router.
