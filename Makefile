# Readout aggregator and corner-turn unit

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/synth.mk
include tools/pnr.mk
include tests/checks.mk
include tools/measure.mk
include eco/eco.mk
include tools/eco1.mk
include tools/views.mk
include tools/views_timing.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci signoff function function-eco1 bench bench-eco1 coverage mutants unit-fifo latency resets flow equivalence check early picture

# Run the testbench on the RTL for both revisions
bench:
	signoff run signoff/roa_a.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_a
	signoff run signoff/roa_b.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_b

# Draw mutants of the RTL and run the testbench on each
mutants:
	signoff run signoff/roa_a.toml --only mutants --out $(SIGNOFF_OUT)/mutants_a

# Measure the testbench's line and branch coverage of the RTL
coverage:
	signoff run signoff/roa_a.toml --only coverage --out $(SIGNOFF_OUT)/coverage_a

# Run the testbench on the RTL copy with change 1; revision B's configuration runs the same bench in its
# whole sign-off and in make function-eco1
bench-eco1: eco1-src
	signoff run signoff/roa_a_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_a_eco1

# Run the testbench, coverage and mutants on the RTL copy with change 1, and the testbench for B
function-eco1: eco1-src
	signoff run signoff/roa_a_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_a_eco1
	signoff run signoff/roa_b_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_b_eco1

# Run the testbench, coverage and mutants in one pass for revision A, and the testbench for B
function:
	signoff run signoff/roa_a.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_a
	signoff run signoff/roa_b.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_b

# Run the deskew FIFO at depths 8, 20 and 24, and the aligner and CDS units
unit-fifo:
	tests/fifo/run.sh

# Measure the line latency from the last bank write
latency:
	tests/latency/run.sh

# Run the reset cases from random start states
resets:
	tests/reset/run.sh

# Place revision A and floorplan revision B
flow: flow-a-place flow-b-floorplan

# Prove the stitched netlist of the flow equal to the RTL
equivalence: flow-a-place
	$(MAKE) --no-print-directory equivalence-placed

# Hold the placed design to the floorplan and scan targets
check: check-floorplan check-floorplan-b

# Run the early sign-off on the placed design of revision A
early: early-a

picture: flow-a-picture

# Run each step of a list and count the results; a failed step fails the whole run
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAILED: $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

CI_STEPS := function bench-eco1 unit-fifo latency resets flow equivalence check early

ci:
	$(call run_steps,$(CI_STEPS))

# Change 1 on both released layouts: the start checked against the released checksums, the changed
# layouts, the whole sign-off of each, and the own checks of the changed layouts
ECO1_STEPS := eco1-start-a eco1-start-b eco1-start-selftest eco1-layout signoff-a-eco1 signoff-b-eco1 \
  scan-sim-a-eco1 scan-sim-b-eco1 xprop-eco1 check-clocks-a-eco1 check-clocks-b-eco1 check-clocks-selftest \
  check-antennas-a-eco1 check-antennas-b-eco1 latency-eco1 check-floorplan-a-eco1 check-floorplan-b-eco1 \
  check-floorplan-eco1-selftest eco1-paths-a eco1-paths-b

# Build both revisions to GDS, run the whole sign-off on each, one after the other, and the own checks;
# then change 1 on both
SIGNOFF_STEPS := layout signoff-a signoff-b scan-sim-a scan-sim-b xprop check-clocks-a check-clocks-b \
  check-antennas-a check-antennas-b check-antennas-selftest latency check-floorplan check-floorplan-b \
  $(ECO1_STEPS)


signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# Hand-off views of both revisions from their routed layouts, and of both changed layouts of change 1,
# each read back and checked
.PHONY: views views-a views-b views-a-eco1 views-b-eco1 views-selftest
views-a: views-layout-a views-timing-a
	$(MAKE) --no-print-directory views-layout-check-a views-timing-check-a

views-b: views-layout-b views-timing-b
	$(MAKE) --no-print-directory views-layout-check-b views-timing-check-b

views-a-eco1: views-layout-a-eco1 views-timing-a-eco1
	$(MAKE) --no-print-directory views-layout-check-a-eco1 views-timing-check-a-eco1

views-b-eco1: views-layout-b-eco1 views-timing-b-eco1
	$(MAKE) --no-print-directory views-layout-check-b-eco1 views-timing-check-b-eco1

views: views-a views-b views-a-eco1 views-b-eco1

# Each view check on its deliberately edited inputs
views-selftest: views-selftest-layout views-selftest-timing
