Change 1 on the released layouts
================================

Change 1 makes ``LOCK_LOST`` bit i settable only while ``LINK_ENABLE`` bit i is
1 (*Specification*, Detailed rules). In the RTL the set term of each link
becomes ``locked_q & ~locked & link_enable_q`` (``eco/eco1_rtl.patch``). On the
released layouts of both revisions the change is made in metal alone: each of
the 16 links gets an AND of ``u_regs.locked_q[i]`` with ``u_regs.link_enable_q[i]``
built from spare cells that lie in the base layers since release 1.0, and no cell
is added, removed, moved or resized.

How it is made
--------------

``eco/eco1.tcl`` runs on the released database of each revision, once its
checksum has shown it to be the released one (``eco/released.sha256``, written
from the release 1.0 run's build). It finds the lock and enable flops by name,
and splits the loads of each lock flop's net into its functional load, which is
the inverter in front of the set logic of ``LOCK_LOST``, and its scan load,
which is the ``SCD`` pin of the next flop in its chain. Only the functional load
moves to the AND's output, so the chains keep their order and the flop's own
value.

Each spare cluster offers three ANDs: a ``mux2_2`` with one data input left on
the tie net, and two pairs of ``nand2_2`` and ``inv_2``. The enable can be taken
from the flop or from any buffer or inverter of its fan-out tree; a mux takes it
either way round (``S`` on the inverted enable with ``A0`` as the lock input and
``A1`` tied low). The script scores every free slot for every link by the new
wire that each driver must carry, divided by the driver's strength, since the
weak lock flops (``sdfrtp_1``) set the slew. It then assigns the slots by the
least bound on the longest such wire, and within that bound by the least sum of
squares (a shortest augmenting path assignment). A lock wire still over 180 um
is repeated through a spare ``buf_2`` near its flop where that shortens the
longest wire by a fifth or more. Revision B's lock flops lie closer to fewer
clusters than A's, so it needs six repeaters, A two.

The script then rewires the cells, gives the lock nets and the repeated lock
nets twice the default spacing, deletes the wires of every touched net, and
routes them again by an incremental global route and a detailed route whose
antenna repair may use metal bridges only (a diode would add a cell). It fails
if any cell, master, place or orientation differs at the end. The flow's final
report, netlist, parasitics and GDS of the changed layout follow as for the
released one (``make eco1-a eco1-b``).

A first try with the lock nets at the default spacing and the slots chosen by
the least summed wire length left 10 nets of revision A over the 0.75 ns slew
limit on the flow's extraction, the worst 1.27 ns, where a lock flop drove 380
um. Choosing by the longest wire per driver strength, with the enable from its
buffer tree and the spacing doubled, passed sign-off's electrical check on A,
but on B ``u_regs.locked_q[5]`` reached 0.812 ns over a 301 um wire. Spacing
the lock nets at three times the default made the routes detour and the slew
worse (1.22 ns on B). The repeaters brought B's worst new net to 0.670 ns on
sign-off's extraction rules, measured outside sign-off.

Spares used
-----------

The tables come from ``build/flow_X/reports/sky130hd/roa/eco1/eco1.rpt`` of the
release 1.1 run. Distances are Manhattan distances between cell centres, the
lock flop's to the AND's first cell. Clusters are named by their 250 um tile
(*Integration notes*, Spare cells).

.. list-table:: Spares of revision A (distances in um)
   :header-rows: 1

   * - Link
     - Cells
     - Kind
     - Cluster
     - Lock flop
     - Enable taken from, distance
     - Loads
     - Repeater (from flop, to AND)
   * - 0
     - ``spare_0_6_mux_0``
     - mux2_2
     - ``spare_0_6``
     - 213.3
     - ``rebuffer15778`` (inverted), 168.3
     - 217.5
     - none
   * - 1
     - ``spare_1_6_nand_0``, ``spare_1_6_inv_0``
     - nand2_2, inv_2
     - ``spare_1_6``
     - 162.5
     - ``load_slew14010`` (true), 151.6
     - 152.0
     - none
   * - 2
     - ``spare_1_6_mux_0``
     - mux2_2
     - ``spare_1_6``
     - 181.8
     - ``rebuffer5630`` (inverted), 206.5
     - 176.3
     - none
   * - 3
     - ``spare_0_6_nand_1``, ``spare_0_6_inv_1``
     - nand2_2, inv_2
     - ``spare_0_6``
     - 205.0
     - ``rebuffer16829`` (true), 71.3
     - 210.5
     - ``spare_1_6_buf_1`` (142.7, 140.9)
   * - 4
     - ``spare_0_6_nand_0``, ``spare_0_6_inv_0``
     - nand2_2, inv_2
     - ``spare_0_6``
     - 186.4
     - ``rebuffer5635`` (true), 187.1
     - 180.6
     - none
   * - 5
     - ``spare_0_7_nand_0``, ``spare_0_7_inv_0``
     - nand2_2, inv_2
     - ``spare_0_7``
     - 199.3
     - ``rebuffer5638`` (true), 269.8
     - 206.6
     - none
   * - 6
     - ``spare_0_7_mux_0``
     - mux2_2
     - ``spare_0_7``
     - 196.2
     - ``rebuffer5640`` (true), 250.1
     - 204.1
     - none
   * - 7
     - ``spare_0_7_nand_1``, ``spare_0_7_inv_1``
     - nand2_2, inv_2
     - ``spare_0_7``
     - 199.7
     - ``rebuffer5641`` (true), 169.2
     - 210.7
     - none
   * - 8
     - ``spare_1_6_nand_1``, ``spare_1_6_inv_1``
     - nand2_2, inv_2
     - ``spare_1_6``
     - 158.3
     - ``rebuffer16831`` (true), 102.5
     - 151.8
     - none
   * - 9
     - ``spare_1_8_nand_1``, ``spare_1_8_inv_1``
     - nand2_2, inv_2
     - ``spare_1_8``
     - 170.9
     - ``rebuffer5644`` (true), 245.9
     - 282.1
     - none
   * - 10
     - ``spare_0_8_mux_0``
     - mux2_2
     - ``spare_0_8``
     - 219.6
     - ``u_regs.link_enable_q[10]$_DFFE_PP1P_`` (true), 188.2
     - 233.7
     - none
   * - 11
     - ``spare_1_8_nand_0``, ``spare_1_8_inv_0``
     - nand2_2, inv_2
     - ``spare_1_8``
     - 209.6
     - ``rebuffer5618`` (true), 209.6
     - 212.8
     - ``spare_1_7_buf_0`` (134.2, 244.0)
   * - 12
     - ``spare_1_8_mux_0``
     - mux2_2
     - ``spare_1_8``
     - 173.5
     - ``rebuffer5620`` (true), 161.8
     - 202.5
     - none
   * - 13
     - ``spare_1_7_mux_0``
     - mux2_2
     - ``spare_1_7``
     - 114.6
     - ``u_regs.link_enable_q[13]$_DFFE_PP1P_`` (true), 100.8
     - 110.1
     - none
   * - 14
     - ``spare_1_7_nand_1``, ``spare_1_7_inv_1``
     - nand2_2, inv_2
     - ``spare_1_7``
     - 195.0
     - ``rebuffer11661`` (true), 171.9
     - 199.5
     - none
   * - 15
     - ``spare_1_7_nand_0``, ``spare_1_7_inv_0``
     - nand2_2, inv_2
     - ``spare_1_7``
     - 183.4
     - ``load_slew14656`` (true), 60.4
     - 172.0
     - none

.. list-table:: Spares of revision B (distances in um)
   :header-rows: 1

   * - Link
     - Cells
     - Kind
     - Cluster
     - Lock flop
     - Enable taken from, distance
     - Loads
     - Repeater (from flop, to AND)
   * - 0
     - ``spare_1_6_nand_1``, ``spare_1_6_inv_1``
     - nand2_2, inv_2
     - ``spare_1_6``
     - 64.8
     - ``rebuffer15004`` (true), 67.0
     - 53.4
     - none
   * - 1
     - ``spare_1_5_nand_0``, ``spare_1_5_inv_0``
     - nand2_2, inv_2
     - ``spare_1_5``
     - 246.9
     - ``rebuffer16224`` (true), 107.2
     - 240.5
     - ``spare_1_6_buf_0`` (46.9, 232.7)
   * - 2
     - ``spare_1_6_mux_0``
     - mux2_2
     - ``spare_1_6``
     - 52.4
     - ``rebuffer5229`` (inverted), 294.9
     - 47.3
     - none
   * - 3
     - ``spare_1_5_nand_1``, ``spare_1_5_inv_1``
     - nand2_2, inv_2
     - ``spare_1_5``
     - 242.5
     - ``load_slew13141`` (true), 98.6
     - 242.9
     - ``spare_0_6_buf_1`` (112.2, 354.7)
   * - 4
     - ``spare_0_6_mux_0``
     - mux2_2
     - ``spare_0_6``
     - 77.1
     - ``rebuffer5234`` (inverted), 206.2
     - 70.7
     - none
   * - 5
     - ``spare_0_6_nand_1``, ``spare_0_6_inv_1``
     - nand2_2, inv_2
     - ``spare_0_6``
     - 56.9
     - ``rebuffer5237`` (true), 150.5
     - 63.8
     - none
   * - 6
     - ``spare_1_6_nand_0``, ``spare_1_6_inv_0``
     - nand2_2, inv_2
     - ``spare_1_6``
     - 79.4
     - ``rebuffer5239`` (true), 89.4
     - 73.0
     - none
   * - 7
     - ``spare_0_6_nand_0``, ``spare_0_6_inv_0``
     - nand2_2, inv_2
     - ``spare_0_6``
     - 70.5
     - ``rebuffer5241`` (true), 47.1
     - 67.9
     - none
   * - 8
     - ``spare_1_5_mux_0``
     - mux2_2
     - ``spare_1_5``
     - 251.7
     - ``rebuffer5243`` (inverted), 122.4
     - 247.1
     - ``spare_0_6_buf_0`` (118.0, 364.2)
   * - 9
     - ``spare_1_8_mux_0``
     - mux2_2
     - ``spare_1_8``
     - 197.0
     - ``rebuffer5245`` (true), 282.8
     - 211.6
     - none
   * - 10
     - ``spare_1_7_mux_0``
     - mux2_2
     - ``spare_1_7``
     - 121.6
     - ``u_regs.link_enable_q[10]$_DFFE_PP1P_`` (true), 61.8
     - 113.3
     - none
   * - 11
     - ``spare_0_7_mux_0``
     - mux2_2
     - ``spare_0_7``
     - 237.5
     - ``rebuffer5216`` (true), 197.9
     - 239.4
     - ``spare_1_7_buf_1`` (95.4, 267.6)
   * - 12
     - ``spare_1_8_nand_0``, ``spare_1_8_inv_0``
     - nand2_2, inv_2
     - ``spare_1_8``
     - 185.6
     - ``rebuffer15005`` (true), 227.8
     - 199.3
     - none
   * - 13
     - ``spare_1_8_nand_1``, ``spare_1_8_inv_1``
     - nand2_2, inv_2
     - ``spare_1_8``
     - 201.9
     - ``rebuffer11445`` (true), 126.5
     - 211.9
     - ``spare_1_7_buf_0`` (85.9, 224.8)
   * - 14
     - ``spare_1_7_nand_1``, ``spare_1_7_inv_1``
     - nand2_2, inv_2
     - ``spare_1_7``
     - 208.2
     - ``rebuffer5222`` (true), 173.7
     - 215.6
     - none
   * - 15
     - ``spare_1_7_nand_0``, ``spare_1_7_inv_0``
     - nand2_2, inv_2
     - ``spare_1_7``
     - 238.7
     - ``rebuffer11448`` (true), 50.0
     - 227.7
     - ``spare_1_6_buf_1`` (115.0, 353.7)

Revision A takes its ANDs from the clusters of tiles 0,6, 1,6, 0,7, 1,7, 0,8 and
1,8, three from each but 0,8, which gives one, and two repeaters from tiles 1,6
and 1,7. Revision B's lock flops lie in two groups, nine of them within 110 um of
tiles 0,6 and 1,6, so three of those links take their ANDs from tile 1,5, about
250 um away, and six repeaters from tiles 0,6, 1,6 and 1,7 keep the flops' own
wires short. B takes its ANDs from tiles 0,6, 1,6, 1,5, 1,7, 1,8 and 0,7. In
both revisions the longest new wire on one driver, divided by the driver's
strength, is 220 um (A) and 252 um (B); the longest lock flop's wire, after the
repeaters, is 220 um (A) and 208 um (B).

The script rerouted 66 nets in A and 70 in B: for each link the lock, enable
and new nets and the tie net of each rewired cluster. The router also moved
wires of neighbouring nets; sign-off's frozen check counts every net whose wires
differ from the start (see below).

Sign-off
--------

The release 1.1 run (run record *Sign-off of release 1.1*) signed off both
changed layouts, ``signoff/roa_a_eco1.toml`` and ``roa_b_eco1.toml``: each
includes its revision's locked limits and the settings of the released layout,
reads the changed layout and the RTL copy with change 1, takes the resynthesized
copy for equivalence, and holds the layout to its start in a ``[frozen]`` table
with no exception.

::

    SIGNOFF PASS roa_a_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS roa_b_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off's figures of the changed layouts beside the released ones, release 1.1 run
   :header-rows: 1

   * - Figure
     - A
     - A with change 1
     - B
     - B with change 1
   * - frozen: base layers, clock tree, pins, pin order, outline
     -
     - 0 changes each
     -
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets whose wires changed
     -
     - 836
     -
     - 942
   * - setup slack, ``func``, ss (ns)
     - +0.764
     - +0.762
     - +0.981
     - +0.984
   * - hold slack, ``func``, ff (ns)
     - +0.083
     - +0.083
     - +0.048
     - +0.048
   * - pins over the slew, capacitance or fanout limits
     - 0
     - 0
     - 0
     - 0
   * - nets over an antenna rule, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - static drop, worst rail
     - 0.28%
     - 0.28%
     - 0.28%
     - 0.28%
   * - registers proved equal to the RTL
     - 9,186 of 9,186
     - 9,186 of 9,186
     - 9,186 of 9,186
     - 9,186 of 9,186
   * - wire length, vias
     - 2,878 mm, 358,818
     - 2,887 mm, 360,778
     - 2,811 mm, 356,849
     - 2,820 mm, 359,312

.. list-table:: Worst paths through the nets of change 1 (sign-off's parasitics, ``func``)
   :header-rows: 1

   * - Layout, check
     - Slack (ns)
     - From
     - To
   * - A, setup at ss
     - +9.158
     - ``u_regs.link_enable_q[4]``
     - ``u_regs.lock_lost_q[4]``
   * - A, hold at ff
     - +0.488
     - ``u_regs.locked_q[1]``
     - ``u_regs.lock_lost_q[1]``
   * - B, setup at ss
     - +9.188
     - ``u_regs.link_enable_q[2]``
     - ``u_regs.lock_lost_q[2]``
   * - B, hold at ff
     - +0.409
     - ``u_regs.locked_q[2]``
     - ``u_regs.lock_lost_q[2]``

The router's antenna repair laid metal bridges on 8 nets of A and 15 of B, and
left no violation; the incremental global route ended 26 tracks (A) and 82
tracks (B) over the reserved capacity on edges that still had free tracks, and
the detailed route ended with no violation. Sign-off's electrical check found no pin
over the 0.75 ns slew limit in either changed layout; it reports the worst pin
by slack against each pin's own limit, not the worst slew of a new net. That
was measured once outside sign-off on B's final layout, by a script not kept in
the project that extracts with sign-off's rules: 0.670 ns on
``u_regs.link_enable_q[10]``. A's final layout was not measured so; before its
repeaters were added, its worst new net read 0.681 ns the same way. The changed netlists passed the bench in sign-off's
gate simulation and the scan shift of every chain.

.. image:: eco1_a.png
   :alt: Region of change 1 in revision A, new nets highlighted

.. image:: eco1_b.png
   :alt: Region of change 1 in revision B, new nets highlighted

The pictures (``make picture-a-eco1 picture-b-eco1``) show the west edge of the
core beside the notch, with the new nets, the lock nets and the rewired spares
highlighted over the cells.
