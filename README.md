# Readout aggregator and corner-turn unit

`roa` is the readout aggregator and corner-turn unit of a flat-panel X-ray
detector controller. It takes the 16 serial links of the readout ICs of a
4,096-column panel, aligns and deskews them, forms one correlated double sample
per channel, and turns the 16 interleaved column streams into raster lines on a
64-bit AXI4-Stream master port, 1,024 beats a line. It is built on sky130hd
with eight 512x32 SRAMs, as one flat block in two outline revisions (A and B)
made from one netlist, in two speed grades: release 2.3 runs the core clock at
100 MHz, and release 1.3 is the 75 MHz grade of the same block.

<img src="runs/route_a.png" width="320" alt="Revision A of release 2.3 after detailed routing">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan and constraints in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/constraints.rst](doc/constraints.rst),
and what a chip team needs to integrate the block in
[doc/integration.rst](doc/integration.rst). The review findings and the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the run records in
[runs/](runs/README.rst).

## Status

Release 2.3, the 100 MHz grade, is not signed off. In its release run sign-off
gave SIGNOFF FAIL on `roa_a`, on the crossing check, which found the new
stopping flag crossings without a crossing entry, with the mutant bar open
(24 of 30 mutants caught against a bar of 26) and the 27 other checks passed.
The entry was added before B's sign-off started, and A's crossing check alone
then passed. B's sign-off gave SIGNOFF OPEN on `roa_b`, on the mutant bar alone
(24 of 30, listed in `signoff/pending`), with the 28 other checks passed. The
own clock check fails on both revisions, since the core clock tree misses its
insertion and skew bounds; the other 13 own checks pass. Releases 2.2, 2.1 and
2.0 are not signed off either, and their RTL has the defects that releases 2.3,
2.2 and 2.1 repair. Release 1.3 stays the signed-off 75 MHz grade, and `make
release-build RELEASE=1.3` rebuilds its layouts to their checksums.

Both revisions of release 2.3 were synthesized once for 10 ns and laid out in
the released outlines with the released pins and macro places. Five targets are
missed and stand in `signoff/pending`: the core clock tree's insertion delay
and skew (own clock check), a global route without overflow, and the mutant bar
of each revision.

| Target | Specification, release 2.3 (release 1.3) | 2.3 A | 2.3 B | 1.3 A | 1.3 B |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, on the crossing check (entry added after A's run; the check alone then passes) with the mutant check open (24 of 30, pending); 27 checks pass | SIGNOFF OPEN, on the mutant check alone (24 of 30, pending); 28 checks pass | SIGNOFF PASS | SIGNOFF PASS |
| Core clock, setup | 100 MHz, 10.000 ns (75 MHz, 13.333 ns), ss 1.60 V 100 C; link 25 ns (33.333), register 30 ns (40) | WNS +0.505 ns (func), +1.530 ns (shift and capture), TNS 0 | +0.446 ns (func), +1.658 ns (shift and capture), TNS 0 | WNS +0.843 ns (func), +3.250 ns (shift and capture), TNS 0 | +0.793 ns, +2.969 ns, TNS 0 |
| Hold | 50 ps uncertainty, every corner and mode | worst +0.096 ns (ff, every mode) | +0.092 ns (ff) | +0.092 ns | +0.103 ns |
| Port budgets | link 12.0 ns in, `m_axis_tready` 6.0 ns in, other `m_axis_*` 6.7 ns out, `reg_*` 16.0 ns, in ns at both grades | met (sign-off slack, port paths included) | met | met | met |
| Power at the workload run | at most 96 mW at 100 MHz (84 mW at 75 MHz), typical corner, 5 mW counted per SRAM | 86.49 mW | 86.51 mW | 82.64 mW | 82.64 mW |
| Slew, capacitance, fanout | kit limits and the 0.75 ns design limit | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Static IR drop | 3% per rail | 0.20% (3.69 mV) | 0.20% (3.66 mV) | 0.20% (3.56 mV) | 0.20% (3.61 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna nets | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Register comparison and equivalence with the RTL | every register and output | 9,891 of 9,891 registers; equivalence pass | the same | 9,218 of 9,218, 100 of 100; pass | the same |
| Outline, pins, macro places | released (die at most 7,032,000 um2 on A, 6,260,000 um2 on B) | 2,782.5 x 2,526.9 um, 7,031,145 um2; pins and macro places held by the floorplan checks | 2,782.5 x 2,249.4 um, 6,259,157 um2; the same checks | 7,031,145 um2 | 6,259,157 um2 |
| Planned size | about 38,000 placed cells (estimate), corrected to about 39,000; at most 76,000 | 40,826 placed | 41,078 placed | 39,705 | 39,477 |
| Line throughput | 1,024 core cycles a line | 1,024 (bench, workload run) | 1,024 | 1,024 | 1,024 |
| Line latency | at most 6 core cycles | 5 (`make latency`) | 5 | 5 | 5 |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; 100% of lines and branches; 24 of 30 (under the bar, pending) and 17 of 20 | 12 runs pass; 100%; 24 of 30 (pending) and 17 of 20 | 12 runs; 100%; 29 of 30, 19 of 20 | 12 runs |
| Clock trees (own check) | core skew at most 3% of the period and insertion at most ten times its setup uncertainty: 0.30 and 3.0 ns (0.40 and 4.0 ns) | core insertion 4.245 ns and skew 0.633 ns at ss, skew 0.324 ns at tt, over (pending); ff passes; link and register trees pass | core insertion 5.064 ns and skew 0.484 ns at ss, over (pending); tt and ff pass; link and register trees pass | core insertion 3.165 ns, skew 0.219 ns | 3.541 ns, 0.305 ns |
| Global route | no overflow (release 2.0) | 7,480 tracks | 10,347 tracks | 3,741 tracks | 8,270 tracks |
| Scan (own check) | chains in one domain, at most 1,100 flops | 11 chains, all shift | all 11 shift | 11 chains, all shift | all 11 shift |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, pins, each checked | not made for release 2.3 | not made | all seven pass | pass |

Release 2.3's figures come from its release run (run record
[runs/repair_2_3.rst](runs/repair_2_3.rst)), release 2.2's are in
[runs/repair_2_2.rst](runs/repair_2_2.rst), release 2.1's are in
[runs/repair_2_1.rst](runs/repair_2_1.rst), release 2.0's in
[runs/grade_100.rst](runs/grade_100.rst), and release 1.3's come from its
release run on commit b020cd3, whose layouts are release 1.2's (run records
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst) and
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)).

Open ([doc/integration.rst](doc/integration.rst), Open items, and
`signoff/pending`): the core clock tree's insertion delay and skew, a global
route without overflow, and the mutant bar (Release 2.3, below); the share of
the 3% static drop between the chip grid and the block is not agreed; the met5
straps above the notch end 1.6 um short of the notch edge; and metal density and
fill are not checked, since fill is the chip's step on the merged GDS. The
mutant survivors are in [doc/verification.rst](doc/verification.rst),
Surviving mutants.

## Release 2.3

Release 2.3 is commit 20336c0. Its release run was made on 2026-12-28 (run
record [runs/repair_2_3.rst](runs/repair_2_3.rst)): `make signoff
SIGNOFF_JOBS=14` in the clean working checkout of commit b5bd952, from 18:29 to
22:37 UTC, in a build folder whose layouts `make layout` had built from the
same RTL, constraint and layout files just before. Revision A's sign-off gave
SIGNOFF FAIL on the crossing check, which found the 16 new stopping flag
crossings without a crossing entry, and listed the mutant bar as open (24 of 30
caught, at least 26; 17 of 20 in control logic pass); the 27 other checks
passed. Commit 20336c0 adds the entry to both revisions' sign-off
configurations and changes nothing that the build reads. It was committed
before revision B's sign-off started in the same run, and B gave SIGNOFF OPEN
on the mutant bar alone, with the 28 other checks passed: timing in every mode
and corner, electrical, power, IR drop, DRC, LVS, antennas, register
comparison and equivalence, crossings, coverage (100%), the bench and the
gate-level runs. A's crossing check alone (`signoff run signoff/roa_a.toml
--only crossings`, SIGNOFF PARTIAL) then passed on the same layout; A's whole
sign-off was not run again on commit 20336c0. Of the own checks, scan shift through all 11 chains of both revisions, the four-state simulation, the SRAM port clock simulation, the clock check's self-test, the SRAM clock antennas and their self-test, the latency (5 edges) and the four floorplan checks with their self-test pass; the clock check fails on the core tree of both revisions: 15 of the 18 steps of `make signoff` passed, the failed ones being A's sign-off and the two clock checks. The layouts'
checksums are in `eco/released_2_3.sha256`. Release 2.3 was not rebuilt from
its commit, the hand-off views were not made, and `make ci` was not run on it
before it landed.

It repairs one defect of release 2.2's RTL, which releases 2.0 and 2.1 have
too. When a member of a line lost lock within it, the line was abandoned only
on the member's flush request, two link cycles after the pops had stopped, so
every link that led it by `DESKEW_DEPTH - 4` words filled, overflowed and
flushed, and after a loss in the last words of a line the next SOF line could
leave with the member that lost lock as its only link. The write side now sets
a stopping flag on the edge of its last write, the sequencer abandons the line
on it, and the edge that abandons a line also discards (specification, Round
trip). No link within the tolerated skew now overflows or misses a line
because another member lost lock. The testbench case `lagloss` fails on release
2.2's RTL in every run of `make lag-loss` (depths 14, 16 and 24 in clock sets 1
to 4) and passes on this one, and `lagjoin` now holds `OVERFLOW` to the lagging
link's own bit ([doc/verification.rst](doc/verification.rst), Lock loss of a
lagging link; both in CI). The ECO on the routed layout found nothing to mend
on either revision.

Open, as listed in `signoff/pending` and the run record:

- the core clock tree's insertion delay misses its bound of 3.0 ns at ss on
  both revisions (4.245 ns on A, 5.064 ns on B), and its skew misses 0.30 ns
  (0.633 ns on A and 0.484 ns on B at ss, and 0.324 ns on A at tt), where sign-off's own
  check on the port registers passes; the clock gates of the core register
  groups add a gate and a branch behind it to most of the core registers;
- global routing ends with overflow (7,480 tracks on A, 10,347 on B), which
  detailed routing closes without a violation; the middle write channel would
  have to be widened, which moves released macro places;
- finding G3's placement of the sequencer at mid-height of the west strip is
  not in the layout;
- the mutant bar on both revisions: 24 of 30 caught against 26, the same draw
  and survivors as releases 2.1 and 2.2; two came with release 2.1's RTL and
  still have no test ([doc/verification.rst](doc/verification.rst), Surviving
  mutants);
- a link that lags the others by more than its framing gap and finds lock in
  that gap after the others' first words are shown writes that line alone and
  sets its `OVERFLOW` bit before it joins the next line, as the specification
  states;
- the bench's twelve runs take 66 s on A and 62 s on B, over the 40 s that
  sign-off aims at;
- carried from release 1.3 and listed rather than changed: seed 7 mutant 3
  (the core reset bypass stuck on in functional mode), the enable
  synchronizer's unreset first stage, and the four-state run that ends
  `BENCH PASS` with exit status 1.

## Release 2.2

Release 2.2 is not signed off, and its RTL has the lock loss defect that
release 2.3 repairs. It is commit a23fe59, on which its release run was made on
2026-12-28 (run record [runs/repair_2_2.rst](runs/repair_2_2.rst)): `make
signoff SIGNOFF_JOBS=14` in the clean working checkout of that commit, from
06:34 to 10:23 UTC, in a build folder whose layouts `make layout` had built
from the same RTL, constraint and layout files minutes before (its stages are
judged by content, so the run found them current). Verdicts: SIGNOFF OPEN for
`roa_a` and SIGNOFF FAIL for `roa_b`, each on the mutant check alone (24 of 30
caught, at least 26; 17 of 20 in control logic pass); every other check passed
on both: timing in every mode and corner, electrical, power, IR drop, DRC, LVS,
antennas, register comparison and equivalence, crossings, coverage (100%), the
bench and the gate-level runs. Of the own checks, scan shift through all 11
chains of both revisions, the four-state simulation, the SRAM port clock
simulation, the clock check's self-test, the SRAM clock antennas and their
self-test, the latency (5 edges) and the four floorplan checks with their
self-test pass; the clock check fails on the core tree of both revisions: 15 of
the 18 steps of `make signoff` passed. The layouts' checksums are in
`eco/released_2_2.sha256`. Release 2.2 was not rebuilt from its commit, the
hand-off views were not made, and `make ci` was not run on it before it
landed. The commits after a23fe59 add records, documents, the release table,
the pending list's figures and change 1's kept scripts; no RTL, constraint,
layout or sign-off configuration file that the build reads changed after it.

It repairs one defect of release 2.1's RTL: a write side armed only between
lines, so a link that lagged the others by more than its framing gap, and was
enabled, ended a flush or left a core reset within a line, left every line
after it from `DESKEW_DEPTH` 16 up. A write side now may arm past the middle of
its own line too (specification, Write side). The testbench case `lagjoin`
fails on release 2.1's RTL at depths 16 and 24 and passes on this one
(`make lag-join`, in CI; [doc/verification.rst](doc/verification.rst), Repair
of release 2.1). The ECO on the routed layout split one core clock tree net of
A whose driver was already the strongest, and found nothing to mend on B.

Open, as listed in `signoff/pending` and the run record:

- the core clock tree's insertion delay misses its bound of 3.0 ns at ss on
  both revisions (4.396 ns on A, 4.232 ns on B), and its skew misses 0.30 ns
  (0.586 ns on A and 0.511 ns on B at ss, and 0.316 ns on A at tt), where
  sign-off's own check on the port registers passes; the clock gates of the
  core register groups add a gate and a branch behind it to most of the core
  registers;
- global routing ends with overflow (8,680 tracks on A, 9,737 on B), which
  detailed routing closes without a violation; the middle write channel would
  have to be widened, which moves released macro places;
- finding G3's placement of the sequencer at mid-height of the west strip is
  not in the layout;
- the mutant bar on both revisions: 24 of 30 caught against 26, the same draw
  and survivors as release 2.1's; two came with release 2.1's RTL and still
  have no test ([doc/verification.rst](doc/verification.rst), Surviving
  mutants);
- a link that lags the others by more than its framing gap and finds lock in
  that gap after the others' first words are shown writes that line alone and
  sets its `OVERFLOW` bit before it joins the next line, as the specification
  states;
- carried from release 1.3 and listed rather than changed: seed 7 mutant 3
  (the core reset bypass stuck on in functional mode), the enable
  synchronizer's unreset first stage, and the four-state run that ends
  `BENCH PASS` with exit status 1.

## Release 2.1

Release 2.1 is not signed off, and its RTL has the arming defect that release
2.2 repairs. It is commit 7e48fa8, on which its release run was made on
2026-12-28 (run record [runs/repair_2_1.rst](runs/repair_2_1.rst), The release
run): `make signoff SIGNOFF_JOBS=14` on a clean checkout, in a build folder that
was empty when the same run started on commit de13cbc 15 minutes earlier. That
start was stopped to take the ECO's split of a clock tree net (commit 7e48fa8,
the only change between the two); the second start redid A's finish stage and
B from its detailed route, and everything after the layouts. Verdicts:
SIGNOFF FAIL for `roa_a`, on the mutant check alone (24 of 30
caught, at least 26; 17 of 20 in control logic pass), with every other check
passed: timing in every mode and corner (setup +0.323 ns, hold +0.102 ns),
electrical, power (84.81 mW), IR drop (0.20%), DRC, LVS, antennas, register
comparison and equivalence, crossings, coverage (100%), the bench and the
gate-level runs. Revision B's sign-off (`signoff-b`) was still running when
these records were written, so it has no verdict here. On the same layout of B,
byte for byte, built from the same inputs in a working folder, sign-off's slack,
electrical, routing, antenna, placement, grid, macros, crossings, equivalence
and register comparison checks passed (setup +0.100 ns, hold +0.068 ns); its
DRC, LVS, bench, gate-level, power and IR checks were not run. The own checks ran
from the release run's folder while B's sign-off ran: scan shift through all 11
chains of both revisions, the four-state simulation, the SRAM port clock
simulation, the SRAM clock antennas of both, the latency (5 edges) and the four
floorplan checks with their self-tests pass; the clock check fails on A (core
insertion 4.463 ns and skew 0.507 ns at ss), and on B, run against the
working-folder sign-off of the same layout, it fails as well (5.000 ns, 0.661
ns at ss and 0.339 ns at tt). The clock check's self-test passes (7 of 7), run
again once A's sign-off record existed; its first run, before that record was
written, failed on the record.

It repairs five defects of release 2.0's RTL, each with a testbench case that
fails on release 2.0's RTL and passes on this one
([doc/verification.rst](doc/verification.rst)): the first pop of a line came
one core edge late and lost lines at a skew of `DESKEW_DEPTH - 4` words; a link
armed after its own start marker, or on leaving reset within a line, held that
line's release; start markers of both kinds could release a line on the links
left over, or let SOL lines leave without TUSER; a link reset reset the FIFO
read sides off the core clock; and functional assertions fired in scan shift.
The layout allows the global route to end with congestion, and the ECO on the
routed layout splits a clock tree net whose driver is already the strongest;
both serve B's new placement. The changes are in [CHANGES.rst](CHANGES.rst).
The hand-off views (`make views`) were not made for this release.

Open, as listed in `signoff/pending` and the run record:

- the core clock tree's insertion delay misses its bound of 3.0 ns at ss on
  both revisions (4.463 and 5.000 ns), and its skew misses 0.30 ns
  (0.507 ns on A and 0.661 ns on B at ss), where sign-off's own check on
  the port registers passes; the clock gates of the core register groups add a
  gate and a branch behind it to most of the core registers;
- global routing ends with overflow (6,627 tracks on A, 11,511 on B), which
  detailed routing closes without a violation; the middle write channel would
  have to be widened, which moves released macro places;
- finding G3's placement of the sequencer at mid-height of the west strip is
  not in the layout;
- the mutant bar: 24 of 30 mutants caught against 26; two survivors are new
  with this RTL and get tests next ([doc/verification.rst](doc/verification.rst),
  Surviving mutants);
- carried from release 1.3 and listed rather than changed: seed 7 mutant 3
  (the core reset bypass stuck on in functional mode), the enable
  synchronizer's unreset first stage, and the four-state run that ends
  `BENCH PASS` with exit status 1.

## Release 2.0

Release 2.0 is not signed off, since `make signoff` failed two of its 18 steps,
and its RTL has the five defects that release 2.1 repairs. It is commit 359d437, on which its release run was made on
2026-12-27, from 11:12 to 13:29 UTC (run record
[runs/grade_100.rst](runs/grade_100.rst)): `make signoff SIGNOFF_JOBS=14` on a
clean checkout with an empty build folder. Verdicts: SIGNOFF PASS for `roa_a`
and SIGNOFF PASS for `roa_b`. Of the own checks, the clock check fails on both
revisions on the core tree's insertion and skew (pending, below), and scan shift
through all 11 chains of both, the four-state simulation, the SRAM port clock
simulation, the clock check's self-test, the SRAM clock antennas, the latency
(5 edges) and the floorplan checks of the placed and routed layouts pass: 16 of
the 18 steps of `make signoff` passed. The layouts' checksums are in
`eco/released_2_0.sha256`; `make -j4 views` and `make views-selftest` ran in
the release run's folder after it and passed on both revisions, with pin tables
equal to release 1.3's, and `make ci` passed on the same commit (run record,
Views and The release run).

An earlier release run, on commit 502176a, signed off A and failed B's
electrical check on three pins of one net (0.843 ns at ss against the 0.75 ns
slew limit). Commit 359d437 adds an ECO on the routed layout at the start of the
finish (`flow/eco.tcl`): it sizes up the driver of each net with a pin over a
slew aim 15% under the limit on the kit's extraction, and routes only the
touched nets again. On B it changed that net's `buf_6` driver to a `buf_12`,
and sign-off read the net at 0.312 ns; on A it found nothing to mend, and A's
layout is that of the earlier run byte for byte. The commits after 359d437 add
the records of the run, the documents that quote it, the release table's
entry and the pending list's figures from this run; no RTL, constraint, layout or sign-off configuration file changed after
it.

What changed from release 1.3 is in [CHANGES.rst](CHANGES.rst): nine RTL
changes (each named after the speed study's class that it removes), the
constraints of the grade, the capture flops held at their SRAM pins, and the
clock trees built without the non-default rule. The review of the grade's plan
(G1 to G4) is in [doc/design_review.rst](doc/design_review.rst) with the run
that covers each finding, and what a chip team must change in
[doc/integration.rst](doc/integration.rst), Release 2.0.

Open, as listed in `signoff/pending` and the run record:

- the core clock tree's insertion delay misses its bound of 3.0 ns at ss on
  both revisions (4.822 and 4.125 ns); its skew misses 0.30 ns as well (1.013 ns at ss on A), where sign-off's own check on the port registers passes; the clock gates of
  the core register groups add a gate and a branch behind it to most of the
  core registers, and a tree without them already took 2.9 to 3.0 ns in the
  builder's estimate; four attempts are in the run record, the last evening
  out A's routed tree (skew 0.938 to 0.755 ns by the tool's measure, for half
  the setup margin, not taken up);
- global routing ends with overflow (8,750 tracks on A, 7,592 on B), although
  detailed routing closes without a violation; the middle write channel would
  have to be widened, which moves released macro places;
- finding G3's placement of the sequencer at mid-height of the west strip
  stopped B's global route and is not in the layout; the pop path passes by
  more than 1.5 ns at placement, and in sign-off by 0.777 ns on B and more than
  2 ns on A, while the sequencer's own worst path, at +0.370 ns, is B's worst;
- seven mutants of the standard draw survive (26 of 30 caught, 17 of 20 in
  control logic, at the bars); the four new ones get tests once the testbench
  can change after this release ([doc/verification.rst](doc/verification.rst),
  Surviving mutants);
- carried from release 1.3 and listed rather than changed: seed 7 mutant 3
  (the core reset bypass stuck on in functional mode, survivor 9 of this draw),
  the enable synchronizer's unreset first stage, and the four-state run that
  ends `BENCH PASS` with exit status 1.

## Speed study

[runs/speed_study.rst](runs/speed_study.rst) times release 1.2's routed layouts
of both revisions at core periods of 12, 11.111 and 10 ns, and once with faster
link and register clocks, on sign-off's slow-corner parasitics. Both revisions
fail at every point, first on the CDS subtractors, then on paths that cross the
die: the FIFO to sequencer pop decision, the core reset, the register port and
the reader. The study estimates about 90 MHz from a new synthesis and layout of
the same RTL and about 100 MHz with RTL changes that keep the line latency, and
finds that each of these grades would exceed the 84 mW power target without
more clock gating. `make speed-study` repeats it on a release build, from a checkout of release
1.3 (its constraint generator reads the 75 MHz grade's constraints and stops on
any other). `make grade-classes` and `make grade-pop-placed` time this
checkout's own layouts by the study's classes, at the grade's constraints.

## Release 1.3

Release 1.3 is commit b020cd3, on which its release run was made on
2026-12-27 (run record [runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)).
The commits after it add the records of this run, the documents that quote it,
the release table's entry and a faster build of the monitor's self-test; no RTL,
constraint, layout, testbench or sign-off file changed after it.
Verdicts: SIGNOFF PASS for `roa_a` and SIGNOFF PASS for `roa_b`; all 18 steps
of `make signoff` passed, revision B's sign-off in a second start in the same
build folder after a compiler process of its first was killed (see the run
record); `make views` and `make views-selftest` passed on both revisions; and
both layouts equal release 1.2's checksums (`eco/released_1_2.sha256`). A first release run, on commit 6c70579, was
stopped after revision A's sign-off failed its coverage check on a fault of
the new SRAM port monitor, which commits e1d1380 and b020cd3 mend.

The testbench has twelve runs of 8 ms simulated time in all (22.3 s in
Verilator, `rtl_simulation_s` of the release run). Each run's clock set follows
its seed: set 0 (nominal, the workload) and four sets with the core clock 0.5%
and the link and register clocks 1% off in each direction, each with a 0.1%
drift. It covers 100% of the RTL's lines and branches, catches 29 of 30 mutants
of the standard draw (19 of 20 in control logic) and 28 of 30 of a second draw
(17 of 20). The survivors and the items above stay open as listed in
[doc/verification.rst](doc/verification.rst). The changes are listed in
[CHANGES.rst](CHANGES.rst).

## Release 1.2

Release 1.2 is commit 8048dee, on which its release run was made on
2026-12-26. The commits after it add the records of this run, the documents
that quote it, and release 1.2's entry in the release table with its
checksums; no RTL, constraint, layout or sign-off file changed after it.
Verdicts: SIGNOFF PASS for `roa_a` and SIGNOFF PASS for `roa_b`; all 18 steps
of `make signoff` passed; and `make views` and `make views-selftest` passed on
both revisions. The capture protocol, change 1 in
the base layers and the power are described for a chip team in
[doc/integration.rst](doc/integration.rst), Release 1.2. The items above stay
open. The changes are listed in [CHANGES.rst](CHANGES.rst).

## Release 1.1

Release 1.1 is commit f614674, on which its release run was made on
2026-12-26: SIGNOFF PASS for `roa_a`, `roa_b`, `roa_a_eco1` and `roa_b_eco1`,
all 34 steps of `make signoff` passed, and `make views` passed on all four
layouts (run record [runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)).
It made change 1 in metal on release 1.0's layouts, and a chip team took the
changed layouts, whose LEF abstracts and pin tables equal release 1.0's. Its
power at the workload run was 107.7 mW (A) and 106.7 mW (B) by sign-off's
figure.

## Release 1.0

Release 1.0 is commit 97a3ef3. Its release run was made on commit cbf68c0 on
2026-12-26. Commit 97a3ef3 adds to it the records of that run, the documents
that quote it, and a message that names `make layout` when `make views` finds
no routed layout. Between the two commits no flow or constraint file changed,
nor any rule that builds a layout or a view. Verdicts: SIGNOFF PASS for
revision A and SIGNOFF PASS for revision B, all 14 steps of `make signoff`
passed, and `make views` passed on both revisions. The items above stay open.
The changes are listed in [CHANGES.rst](CHANGES.rst).

## Rebuilding a release

Each release can be rebuilt from its own commit, in a build folder of its own,
without touching your working tree. This needs the full history: a shallow
clone lacks the release commits, and the target stops with a message saying so.

| Release | Commit | Layouts |
|---|---|---|
| 1.0 | cbf68c0 (the commit its release run was built from; 97a3ef3 adds only records) | A and B (`make layout`) |
| 1.1 | f614674 | A and B of release 1.0, unchanged (`make layout`), and both with change 1 (`make eco1-layout`) |
| 1.2 | 8048dee | A and B (`make layout`), held to `eco/released_1_2.sha256` |
| 1.3 | b020cd3 | A and B (`make layout`), release 1.2's layouts, held to `eco/released_1_2.sha256` |
| 2.0 | 359d437 | A and B of the 100 MHz grade (`make layout`), held to `eco/released_2_0.sha256` |
| 2.1 | 7e48fa8 | A and B of the repaired 100 MHz grade (`make layout`), held to `eco/released_2_1.sha256` |
| 2.2 | a23fe59 | A and B of the 100 MHz grade with the arming repair (`make layout`), held to `eco/released_2_2.sha256` |
| 2.3 | 20336c0 | A and B of the 100 MHz grade with the lock loss repair (`make layout`), held to `eco/released_2_3.sha256` |

    make release-build RELEASE=1.1 PNR_THREADS=4 SYNTH_THREADS=4
    make release-check RELEASE=1.1
    make release-build RELEASE=1.1 RELEASE_TARGET=eco1-layout PNR_THREADS=4 SYNTH_THREADS=4

`make release-build` exports the commit with `git archive` into
`build/release_NAME/src` and runs `make layout` there, or the target given as
`RELEASE_TARGET` (for example `signoff` or `views`), with its results in
`build/release_NAME/src/build`. The sources are exported again on every run.
The build folder is kept while it holds a build of the same commit, so a second
target reuses the layouts. Remove `build/release_NAME` to start from an empty
folder.

`make release-check` compares the databases and DEFs of both rebuilt revisions
with `eco/released.sha256`, the checksums of release 1.0's layouts, which
release 1.1 kept (`eco/released_1_2.sha256` for releases 1.2 and 1.3, and
`eco/released_2_0.sha256` for release 2.0 and `eco/released_2_1.sha256` for release 2.1 and `eco/released_2_2.sha256` for release 2.2 and `eco/released_2_3.sha256` for release 2.3, each from its release run), after checking that the release's own copy of that file
equals yours. It prints each checksum and fails on any difference or missing
file. The GDS is not compared because it carries its write time. `make
release-check-selftest` shows the check failing on a wrong checksum. Release 1.1
rebuilt on 4 threads gave the released checksums exactly, and its layouts with
change 1 equal those of its release run byte for byte (run record
[runs/release_rebuild.rst](runs/release_rebuild.rst)). Release 1.3, the 75 MHz
grade, rebuilt on 4 threads on 2026-12-27 to release 1.2's checksums (run
record [runs/grade_100.rst](runs/grade_100.rst), Release 1.3 rebuilt); it is
the one to build for the 75 MHz grade, and release 2.3 (this checkout's `make
layout`) for the 100 MHz grade. Releases 2.1, 2.2 and 2.3 have not been rebuilt
from their commits.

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
- `make unit-fifo`, `make unit-regs`, `make latency`, `make resets`: the FIFO unit
  runs at depths 8, 20 and 24, the register file's counters across the wrap of
  their lower halves, the line latency measured from the last bank write, and
  the reset cases from random start states,
- `make fifo-resets`: each deskew FIFO side's reset held to the edges of its own
  clock through link and core resets, and write sides that never arm in the
  first half of a line after a core reset,
- `make lag-join`: a link that lags the others by `DESKEW_DEPTH - 4` words
  rejoins every line after an enable, lock losses and a core reset, in four
  states at depths 14, 16 and 24,
- `make lag-loss`: that link loses lock late and early in a line, and the other
  links must neither overflow nor miss the next SOF line, in four states at
  depths 14, 16 and 24 in four clock sets,
- `make sram-clock`, `make sram-clock-selftest`: the SRAM port clocks through a
  drained half, an abandoned line, core resets and power-up, with a monitor of
  each macro's open rows, and copies of the RTL without the gates' trailing edge
  or reset term, which must fail,
- `make flow`: synthesis, scan swap, floorplan, stitch and global placement of
  revision A, and the floorplan of revision B,
- `make equivalence`: the stitched netlist proved equal to the RTL,
- `make check`: the floorplan and scan targets held on the placed design,
- `make early`: the early sign-off on the placed design of revision A.

`make signoff` builds both revisions to GDS (`make layout`), runs the whole
sign-off of each in turn, then the own checks of the layouts: scan shift through
every chain, the four-state simulation, the SRAM port clock simulation, the
clock trees in all three modes with the SRAM pins behind their gates and the
check's self-test, the antenna ratios at the SRAM clock pins with the open
checker, the latency, revision B's pins against A's, and the outline and pins of
both routed layouts. It runs outside CI.

## Hand-off views

After `make signoff` (or `make layout`), `make -j4 views` writes and checks the
views of both revisions into `build/views/roa_a` and `build/views/roa_b`: the GDS
with the SRAMs merged (`roa_X.gds`), the LEF abstract (`roa_X.lef`), the netlist
with and without supply pins (`roa_X.v`, `roa_X_pg.v`), the pin table
(`roa_X_pins.csv`, `.rst`), which must equal the released one, and for each
corner the parasitics (`roa_X_CORNER.spef`), a timing model (`roa_X_CORNER.lib`)
and the standalone constraints of each mode (`roa_X_MODE_CORNER.sdc`, for `func`,
`shift` and `capture`). `make views-a` and `views-b` do one revision, and `make
views-selftest` runs each view check on its deliberately edited inputs. The
views are never committed. The LEF macro and the Liberty cell are named `roa` in
both revisions.

`build/` holds every result. Make it a link to a cache folder if you want results
to outlive the checkout. Each stage saves its database, and make rebuilds only
the stages whose inputs changed.

## Layout

```
rtl/          RTL, one module per file (top roa)
tb/           reference model and top-level testbench
tests/        FIFO unit runs, latency, reset and layout checks, check inputs
constraints/  SDC for the func, shift and capture modes
flow/         floorplan, macro, pin, grid, scan, placement, routing and view scripts
scripts/      floorplan, antenna and view checks, measurements
signoff/      sign-off configurations and the locked limits
tools/        tool-specific scripts and make rules
eco/          release checksums, and change 1's metal-only ECO of release 1.1
doc/          specification and chapters
runs/         run table and records
```

Scripts of changes that the current layouts no longer need stay in the tree,
outside the build and CI, and run at the commit of their release: change 1's
metal-only ECO of release 1.1 (`eco/eco.mk`, `eco/eco1.tcl`, its patches and
`eco/roa_eco1.json`, with `signoff/roa_a_eco1.toml`, `signoff/roa_b_eco1.toml`
and `tools/eco1.mk`) runs at commit f614674, through `make release-build
RELEASE=1.1 RELEASE_TARGET=eco1-layout`, and the probe that evened out A's
routed clock tree (`tools/clock_even_probe.tcl`) was run on a copy of A's
routed layout of release 2.0 (commit 359d437). The ECO on the routed layout
(`flow/eco.tcl`) is a stage of the current flow, which mends pins over the slew
aim when the routed layout has any: in release 2.3 it found nothing to mend on
either revision, and in release 2.2 (commit a23fe59) it split one core clock
tree net of A.
