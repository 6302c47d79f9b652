# Readout aggregator and corner-turn unit

`roa` is the readout aggregator and corner-turn unit of a flat-panel X-ray
detector controller. It takes the 16 serial links of the readout ICs of a
4,096-column panel, aligns and deskews them, forms one correlated double sample
per channel, and turns the 16 interleaved column streams into raster lines on a
64-bit AXI4-Stream master port, 1,024 beats a line. It is built on sky130hd at
75 MHz with eight 512x32 SRAMs, as one flat block in two outline revisions (A
and B) made from one netlist.

<img src="runs/route_a.png" width="320" alt="Revision A after detailed routing">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the floorplan and constraints in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/constraints.rst](doc/constraints.rst).
The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and the test plan in
[doc/verification.rst](doc/verification.rst). The run records are in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. Both revisions are built from one netlist to
GDS and have had a whole sign-off. Revision A's last one (routing run 9,
runs/signoff_a.rst) passed 26 checks, among them bench, gatesim, coverage,
mutants, equiv, crossings, slack in both modes at every corner, clocks, grid, ir,
routing, antenna, DRC and LVS. Open items, each with its figure, are in
`signoff/pending`: slew on 64 long nets at the slow corner (worst 1.963 ns
against 0.75 ns), and the register comparison of the reader's output store
(70 of 8,861 registers), which equivalence proves but the comparison does not
follow. Revision B's (routing run 8, runs/signoff_b.rst) also passed 26 checks,
slew among them, and failed on one antenna net at an SRAM clock pin (ratio 812
against 400) and four DRC markers of rule ct.1_b, whose cause is not found yet.
The RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns), ss 1.60 V 100 C | WNS +0.684 ns (func), +3.221 ns (shift), TNS 0 | sign-off of A, routing run 9 |
| Hold | 50 ps uncertainty, ff corner too | worst +0.006 ns (func, ff), +0.209 ns (shift, ff) | sign-off of A, routing run 9 |
| Link and register clocks | 30 MHz, 25 MHz | setup met with over 14 ns to spare | sign-off of A, routing run 9 |
| Slew, capacitance, fanout | kit and 0.75 ns design limit | 64 pins over at the slow corner, open | sign-off of A, routing run 9 |
| Static IR drop | 3% per rail, 5 mW per SRAM counted | 0.29% (5.14 mV), fed at the met5 straps | sign-off of A, routing run 9 |
| DRC, LVS, antennas, router | clean | 0, pass, 0, 0 | sign-off of A, routing run 9 |
| Line throughput | 1,024 core cycles a line | 1,024 (`FIGURE line_cycles`) | testbench, workload run |
| Line latency | at most 6 core cycles | 5 (`FIGURE line_latency`) | tests/latency |
| Planned size | about 38,000 placed cells (estimate) | 43,864 placed (A), about 5,000 of them hold buffers; 26,897 synthesized | sign-off of A, routing run 9; runs/synth_first.rst |
| Starting utilization | 44% (A), 48% (B) | 44.0%, 48.0% | floorplan check |
| Outline | L-shaped, 1.1:1, notch 35% x 40% | die 2,782.5 x 2,526.9 um (A), 2,782.5 x 2,249.4 um (B, strip 277.4 um), notch from (1,808.7, 1,515.0) um | doc/floorplan.rst |
| Skew tolerance | `DESKEW_DEPTH - 4` words | 10 words at depth 14 with no error; 11 words overflow and recover | testbench, skew run |
| Clock trees (own check) | skew within 3% of the period | core 0.397 ns, link 0.296 ns, reg 0.103 ns at the slow corner | check-clocks-a, routing run 9 |
| Scan | chains in one domain, at most 1,100 flops | 11 chains (6 x 942, 4 x 877, 1 x 63), all shift | scan-sim-a, routing run 9 |
| Sign-off | SIGNOFF PASS on both revisions | A: FAIL, open on slew and the register comparison; B: FAIL on 1 antenna net and 4 DRC markers, open on the register comparison | runs/signoff_a.rst, runs/signoff_b.rst |

The planned size of about 38,000 placed cells was an estimate; with
`DESKEW_DEPTH` at 14 the routed block holds 43,864 (A) and 43,379 (B), because
hold repair at the fast corner adds about 5,000 buffers. That figure replaces
the estimate in the documents.

## RTL freeze

The RTL froze at commit 085a821; the freeze is declared in commit e271173. From
there an RTL change needs a reason from a report, a review or a failing test.
One change followed, commit 43f7d83: the raster reader's output store is
declared as a plain packed vector, because one RTL reader of the sign-off
register comparison dropped the packed dimension of an array of structs (run
record *Closure*, register comparison). The synthesized netlist is the same byte
for byte, and bench, coverage (99.6% of lines and branches) and mutants (28 of
30, and 18 of 20 in control logic) pass again; they run in CI with the testbench.

## Tools

The block needs these installed tools: the sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (which tool
runs each step, with versions, is in [tools/README.rst](tools/README.rst)),
OpenROAD and OpenROAD-flow-scripts, Verilator, Yosys, Python 3 and Tcl, and the
sky130A PDK with its SRAM macros. `tools/require.sh` checks that they are there.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs, and counts:

- `make function`: the testbench on the RTL for both revisions, with coverage
  and mutants for revision A, through the sign-off command,
- `make unit-fifo`, `make latency`, `make resets`: the FIFO unit runs at depths 8,
  20 and 24, the line latency measured from the last bank write, and the reset
  cases from random start states,
- `make flow`: synthesis, scan swap, floorplan, stitch and global placement of
  revision A, and the floorplan of revision B,
- `make equivalence`: the stitched netlist proved equal to the RTL,
- `make check`: the floorplan and scan targets held on the placed design,
- `make early`: the early sign-off on the placed design of revision A.

`make signoff` builds both revisions to GDS (`make layout`), runs the whole
sign-off of each in turn, then the own checks of the layouts: scan shift through
every chain, the four-state simulation, the clock trees, the latency, and
revision B's pins against A's. It runs outside CI and takes about two hours.

`build/` holds every result. Make it a link to a cache folder if you want results
to outlive the checkout. Each stage saves its database, and make rebuilds only
the stages whose inputs changed.

## Layout

```
rtl/          RTL, one module per file (top roa)
tb/           reference model and top-level testbench
tests/        FIFO unit runs, latency and reset simulations, check inputs
constraints/  SDC for the func and shift modes
flow/         floorplan, macro, pin, grid, scan, placement and later hooks
scripts/      the floorplan and scan check
signoff/      sign-off configurations and the locked limits
tools/        tool-specific scripts and make rules
doc/          specification and chapters
runs/         run table and records
```
