# Readout aggregator and corner-turn unit

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/synth.mk
include tools/pnr.mk
include tests/checks.mk
include tools/measure.mk
include tools/views.mk
include tools/views_timing.mk
include scripts/release.mk
include scripts/speed_study.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci signoff function bench coverage mutants unit-fifo unit-regs latency resets fifo-resets flow equivalence check \
  early picture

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

# Run the testbench, coverage and mutants in one pass for revision A, and the testbench for B
function:
	signoff run signoff/roa_a.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_a
	signoff run signoff/roa_b.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_b

# Run the deskew FIFO at depths 8, 20 and 24, and the aligner and CDS units
unit-fifo:
	tests/fifo/run.sh

# Run the register file's counters across the wrap of their lower halves, and a copy that reads them torn
unit-regs:
	tests/regs/run.sh

# Measure the line latency from the last bank write
latency:
	tests/latency/run.sh

# Run the reset cases from random start states
resets:
	tests/reset/run.sh

# Hold each deskew FIFO side's reset to its own clock's edges through link and core resets
fifo-resets:
	tests/fifo_reset/run.sh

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

CI_STEPS := function unit-fifo unit-regs latency resets fifo-resets lag-join lag-loss sram-clock sram-clock-selftest bench-monitor-selftest flow equivalence check early

ci:
	$(call run_steps,$(CI_STEPS))

# Build both revisions to GDS, run the whole sign-off on each, one after the other, and the own checks
SIGNOFF_STEPS := layout signoff-a signoff-b scan-sim-a scan-sim-b xprop sram-clock check-clocks-a check-clocks-b \
  check-clocks-selftest check-antennas-a check-antennas-b check-antennas-selftest latency check-floorplan \
  check-floorplan-b check-floorplan-routed check-floorplan-routed-selftest

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# Hand-off views of both revisions from their routed layouts, each read back and checked
.PHONY: views views-a views-b views-selftest
views-a: views-layout-a views-timing-a
	$(MAKE) --no-print-directory views-layout-check-a views-timing-check-a

views-b: views-layout-b views-timing-b
	$(MAKE) --no-print-directory views-layout-check-b views-timing-check-b

views: views-a views-b

# Each view check on its deliberately edited inputs
views-selftest: views-selftest-layout views-selftest-timing
