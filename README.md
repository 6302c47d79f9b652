# Readout aggregator and corner-turn unit

`roa` is the readout aggregator and corner-turn unit of a flat-panel X-ray
detector controller. It takes the 16 serial links of the readout ICs of a
4,096-column panel, aligns and deskews them, forms one correlated double sample
per channel, and turns the 16 interleaved column streams into raster lines on a
64-bit AXI4-Stream master port, 1,024 beats a line. It is built on sky130hd at
75 MHz with eight 512x32 SRAMs, as one flat block in two outline revisions (A
and B) made from one netlist.

<img src="runs/place_a.png" width="320" alt="Revision A after global placement">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the floorplan and constraints in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/constraints.rst](doc/constraints.rst).
The review findings and the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst), and the test plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is **not signed off**. Revision A is globally placed on its L-shaped
floorplan, revision B is floorplanned, and both go on to routing and the whole
sign-off next. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) | placed WNS +0.81 ns, TNS 0 at ss 100 C | placement of A, runs/place_a.rst |
| Link and register clocks | 30 MHz, 25 MHz | placed WNS +19.14 ns and +20.04 ns | placement of A |
| Line throughput | 1,024 core cycles a line | 1,024 (`FIGURE line_cycles`) | testbench, workload run |
| Line latency | at most 6 core cycles | 5 (`FIGURE line_latency`) | tests/latency |
| Planned size | about 38,000 placed cells | 36,756 placed at global placement (38,050 after the clock tree in the sizing run) | runs/synth_first.rst |
| Starting utilization | 44% (A), 48% (B) | 44.0%, 48.0% | floorplan check |
| Outline | L-shaped, 1.1:1, notch 35% x 40% | die 2,787 x 2,535 um (A), 2,787 x 2,258 um (B) | doc/floorplan.rst |
| Skew tolerance | `DESKEW_DEPTH - 4` words | 10 words at depth 14, no error; 11 words overflow and recover | testbench, skew run |
| Sign-off | SIGNOFF PASS on both revisions | lock, design, bench pass; early run passes on placed A | build/signoff |

## Tools

The block needs these installed tools: the sign-off command `signoff`, the
team's synthesis, place-and-route, simulation and equivalence tools (which tool
runs each step, with versions, is in [tools/README.rst](tools/README.rst)),
OpenROAD and OpenROAD-flow-scripts, Verilator, Yosys, Python 3 and Tcl, and the
sky130A PDK with its SRAM macros. `tools/require.sh` checks that they are there.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs, and counts:

- `make bench`: the testbench on the RTL for both revisions, through the sign-off
  command (`--only lock,design,bench`),
- `make mutants`: mutants of the RTL against the testbench,
- `make unit-fifo`, `make latency`, `make resets`: the FIFO unit runs at depths 8,
  20 and 24, the line latency measured from the last bank write, and the reset
  cases from random start states,
- `make flow`: synthesis, scan swap, floorplan, stitch and global placement of
  revision A, and the floorplan of revision B,
- `make equivalence`: the stitched netlist proved equal to the RTL,
- `make check`: the floorplan and scan targets held on the placed design,
- `make early`: the early sign-off on the placed design of revision A.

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
