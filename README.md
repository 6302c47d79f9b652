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
[doc/interface.rst](doc/interface.rst), the floorplan and constraints in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/constraints.rst](doc/constraints.rst),
and what a chip team needs to integrate the block in
[doc/integration.rst](doc/integration.rst). The review findings and the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the run records in
[runs/](runs/README.rst).

## Status

Release 1.1 is **signed off**: its release run ended `SIGNOFF PASS` for both
released layouts (revisions A and B, unchanged since release 1.0) and for both
layouts with change 1, a metal-only change that sets `LOCK_LOST` only for
enabled links. Sign-off's frozen check shows the base layers, clock trees, pins
and outline of both changed layouts unchanged, with no cell added, removed,
moved or resized. Every own check passed on all four layouts (scan shift
through all 11 chains, four-state simulation, clock trees, antenna ratios at
the SRAM clock pins, latency, floorplan and pins), and `make views` built and
checked the seven hand-off views of each. The change is recorded in
[runs/eco1.rst](runs/eco1.rst), and the closure that led to release 1.0 in
[runs/closure.rst](runs/closure.rst).

The figures below come from the release 1.1 run: `make signoff` and `make views`
on a clean checkout of commit f614674 with an empty build folder, on 2026-12-26
(run record [runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)).

| Target | Specification | A | A, change 1 | B | B, change 1 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup | 75 MHz (13.333 ns), ss 1.60 V 100 C | WNS +0.764 ns (func), +3.191 ns (shift), TNS 0 | +0.762 ns, +3.191 ns, TNS 0 | +0.981 ns, +3.060 ns, TNS 0 | +0.984 ns, +3.060 ns, TNS 0 |
| Hold | 50 ps uncertainty, every corner | worst +0.083 ns (func, ff), +0.096 ns (shift, ff) | +0.083 ns, +0.096 ns | +0.048 ns, +0.120 ns | +0.048 ns, +0.120 ns |
| Slew, capacitance, fanout | kit limits and the 0.75 ns design limit | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Static IR drop | 3% per rail | 0.28% (5.10 mV) | 0.28% (5.10 mV) | 0.28% (5.13 mV) | 0.28% (5.13 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Register comparison and equivalence with the RTL | every register and output | 9186 of 9186 registers, 100 of 100 outputs; equivalence pass | the same, against the RTL with change 1 | the same | the same |
| Base layers of change 1 | metal only: 0 cells added, removed, moved, resized | | 0, 0, 0, 0; base layers, clock tree, pins, pin order, outline unchanged | | 0, 0, 0, 0; unchanged |
| Outline | L-shaped, 1.1:1, notch 35% x 40%; die at most 7,032,000 um2 (A), 6,260,000 um2 (B) | 2,782.5 x 2,526.9 um, 7,031,145 um2 | the same | 2,782.5 x 2,249.4 um, 6,259,157 um2 | the same |
| Starting utilization | 44% (A), 48% (B) | 44.0% | the same | 48.0% | the same |
| Planned size | about 38,000 placed cells (estimate), corrected to about 39,000 | 39,257 placed, 451 of them spare cells | 39,257; 28 spares in use | 38,785 placed, 440 spare | 38,785; 32 spares in use |
| Line throughput | 1,024 core cycles a line | 1,024 (bench, workload run) | 1,024 | 1,024 | 1,024 |
| Line latency | at most 6 core cycles | 5 (`make latency`) | 5 (`make latency-eco1`) | 5 | 5 |
| Clock trees (own check) | skew within 3% of each period | core 0.345 ns at ss (limit 0.40), on sign-off's parasitics | core 0.345 ns | core 0.342 ns | core 0.356 ns |
| Scan (own check) | chains in one domain, at most 1,100 flops | 11 chains (6 x 942, 2 x 878, 2 x 877, 1 x 63), all shift | all 11 shift | all 11 shift | all 11 shift |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, pins, each checked (models within 20 ps of flat timing) | all seven, every check passes; model arcs within 8.7 ps | within 9.5 ps | within 5.4 ps | within 5.4 ps |

Open ([doc/integration.rst](doc/integration.rst), Open items): the share of the
3% static drop between the chip grid and the block is not agreed; the met5 straps
above the notch end 1.6 um short of the notch edge; scan capture has no timing
mode of its own; and metal density and fill are not checked. The bench covers
every line and branch of the RTL, with and without change 1, and three mutants
survive for the reasons given in [doc/verification.rst](doc/verification.rst);
no drawn mutant falls on the line that change 1 alters, which a hand-made
variant and the release 1.0 RTL test instead.

## Release 1.1

Release 1.1 is commit f614674, on which its release run was made on
2026-12-26. The commits after it add the records of that run and the documents
that quote it, and run the bench of the changed RTL in `make ci` for revision
A's configuration only; no RTL, constraint, layout, change or sign-off file
changed after it. Verdicts: SIGNOFF PASS for `roa_a`, `roa_b`,
`roa_a_eco1` and SIGNOFF PASS for `roa_b_eco1`; all 34 steps of `make signoff`
passed; and
`make views` passed on all four layouts. A chip team takes the changed layouts
(`build/views/roa_a_eco1`, `roa_b_eco1`); their LEF abstracts and pin tables
equal release 1.0's. The register rule that changed, and its consequences, are
in [doc/integration.rst](doc/integration.rst), Release 1.1. The items above stay
open. The changes are listed in [CHANGES.rst](CHANGES.rst).

## Release 1.0

Release 1.0 is commit 97a3ef3. Its release run was made on commit cbf68c0 on
2026-12-26. Commit 97a3ef3 adds to it the records of that run, the documents
that quote it, and a message that names `make layout` when `make views` finds
no routed layout. Between the two commits no flow or constraint file changed,
nor any rule that builds a layout or a view. Verdicts: SIGNOFF PASS for
revision A and SIGNOFF PASS for revision B, all 14 steps of `make signoff`
passed, and `make views` passed on both revisions. The items above stay open.
The changes are listed in [CHANGES.rst](CHANGES.rst).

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
OpenROAD and OpenSTA, OpenROAD-flow-scripts, Verilator, Yosys, KLayout, Python 3
and Tcl, and the sky130A PDK with its SRAM macros. `tools/require.sh` checks that
they are there.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs, and counts:

- `make function`: the testbench on the RTL for both revisions, with coverage
  and mutants for revision A, through the sign-off command,
- `make bench-eco1`: the testbench on a copy of the RTL with change 1 applied
  (`make function-eco1` adds coverage and mutants, outside CI),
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
every chain, the four-state simulation, the clock trees, the antenna ratios at
the SRAM clock pins with the open checker, the latency, and revision B's pins
against A's. It then checks the rebuilt layouts against the released checksums,
makes change 1 on both (`make eco1-layout`), runs the whole sign-off of each
changed layout, and the same own checks on them, with the worst paths through
the new gates (`make eco1-paths-a eco1-paths-b`). It runs outside CI.

## Hand-off views

After `make signoff` (or `make layout` and `make eco1-layout`), `make -j4 views`
writes and checks the views of both revisions into `build/views/roa_a` and
`build/views/roa_b`, and those of both layouts with change 1 (release 1.1) into
`build/views/roa_a_eco1` and `build/views/roa_b_eco1`: the GDS
with the SRAMs merged (`roa_X.gds`), the LEF abstract (`roa_X.lef`), the netlist
with and without supply pins (`roa_X.v`, `roa_X_pg.v`), the pin table
(`roa_X_pins.csv`, `.rst`), and for each corner the parasitics (`roa_X_CORNER.spef`),
a timing model (`roa_X_CORNER.lib`) and the standalone constraints of each mode
(`roa_X_MODE_CORNER.sdc`). `make views-a`, `views-b`, `views-a-eco1` and
`views-b-eco1` do one layout, and `make views-selftest` runs each view check on
its deliberately edited inputs. The views are never committed. The LEF macro and
the Liberty cell are named `roa` in every layout.

`build/` holds every result. Make it a link to a cache folder if you want results
to outlive the checkout. Each stage saves its database, and make rebuilds only
the stages whose inputs changed.

## Layout

```
rtl/          RTL, one module per file (top roa)
tb/           reference model and top-level testbench
tests/        FIFO unit runs, latency, reset and layout checks, check inputs
constraints/  SDC for the func and shift modes
flow/         floorplan, macro, pin, grid, scan, placement, routing and view scripts
scripts/      floorplan, antenna and view checks, measurements
signoff/      sign-off configurations and the locked limits
tools/        tool-specific scripts and make rules
doc/          specification and chapters
runs/         run table and records
```
