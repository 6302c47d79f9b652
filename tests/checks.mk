# Checks of the routed layouts that sign-off does not make

CHECKS_DIR := build/checks

# Final netlist and layout of each revision
FINAL_NETLIST_A ?= $(RESULTS_A)/6_final.v
FINAL_NETLIST_B ?= $(RESULTS_B)/6_final.v
FINAL_DEF_A ?= $(RESULTS_A)/6_final.def
FINAL_DEF_B ?= $(RESULTS_B)/6_final.def

# Sign-off run of each layout, whose parasitics the clock check reads
SIGNOFF_RUN_A ?= build/signoff/roa_a
SIGNOFF_RUN_B ?= build/signoff/roa_b

.PHONY: checks checks-selftest scan-sim-a scan-sim-b scan-sim-selftest xprop xprop-selftest \
  sram-clock sram-clock-selftest bench-monitor-selftest lag-join lag-loss \
  check-clocks-a check-clocks-b check-clocks-selftest \
  check-antennas-a check-antennas-b check-antennas-selftest

checks: scan-sim-a scan-sim-b xprop check-clocks-a check-clocks-b check-antennas-a check-antennas-b
checks-selftest: scan-sim-selftest xprop-selftest check-clocks-selftest check-antennas-selftest

# Shift through every chain of the routed netlist, in the order of the stitched one
scan-sim-a:
	tests/scan/run.sh $(FINAL_NETLIST_A) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_a

scan-sim-b:
	tests/scan/run.sh $(FINAL_NETLIST_B) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_b

scan-sim-selftest:
	tests/scan/selftest.sh $(FINAL_NETLIST_A) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_selftest

# Look for unknown control outputs after reset in a four-state simulation of the RTL
xprop:
	tests/xprop/run.sh $(CHECKS_DIR)/xprop

xprop-selftest:
	tests/xprop/selftest.sh $(CHECKS_DIR)/xprop_selftest

# Follow every SRAM port clock through a drained half, an abandoned line, core resets and power-up
SRAM_CLOCK_DIR := build/sram_clock

sram-clock:
	tests/sram_clock/run.sh $(SRAM_CLOCK_DIR)/rtl

# Each wrapper copy leaves out one term of the gate enables, and must be caught by the checks that it names
sram-clock-selftest:
	tests/sram_clock/selftest.sh $(SRAM_CLOCK_DIR)/selftest

# Run the lagging link case in four states at deskew depths 14, 16 and 24
lag-join:
	tests/lag_join/run.sh build/bench/lag_join

# Run the lagging link's lock losses, late and early in a line, in four states at deskew depths 14, 16 and 24
# and in clock sets 1 to 4
lag-loss:
	tests/lag_loss/run.sh build/bench/lag_loss

# The testbench's SRAM port monitor must fail the bench on the wrapper without the trailing write cycle
bench-monitor-selftest:
	tests/bench_monitor/selftest.sh build/bench_monitor/selftest

# Measure the clock trees in each mode at every corner: LOG, DEF, SIGN-OFF RUN, MODE, then more settings
CHECK_CLOCKS = CLOCK_DEF=$(2) CLOCK_SIGNOFF=$(3) CLOCK_MODE=$(4) CLOCK_SDC=constraints/roa_$(4).sdc \
  CLOCK_SRAM_LEF=$(SRAM_LEF) CLOCK_SRAM_LIB=$(SRAM_LIB) $(5) \
  openroad -no_splash -threads 4 -exit scripts/check_clocks.tcl 2>&1 | tee $(1) \
  | grep --line-buffered -E '^clocks: |^Error|^[0-9]+ passed, [0-9]+ failed$$'; test $${PIPESTATUS[0]} -eq 0

# Every mode of one layout: target, layout suffix
define CHECK_CLOCKS_LAYOUT
check-clocks-$(1):
	@mkdir -p $$(CHECKS_DIR)/clocks_$(1)
	@failed=0; \
	for mode in func shift capture; do \
	  $$(call CHECK_CLOCKS,$$(CHECKS_DIR)/clocks_$(1)/$$$$mode.log,$$(FINAL_DEF_$(2)),$$(SIGNOFF_RUN_$(2)),$$$$mode) || failed=1; \
	done; \
	exit $$$$failed
endef
$(eval $(call CHECK_CLOCKS_LAYOUT,a,A))
$(eval $(call CHECK_CLOCKS_LAYOUT,b,B))

# Each case tightens a target, adds a constraint or spoils sign-off's files, and must fail where it names.
# A parasitics case reads a copy of the sign-off run made of links, less the files that it leaves out
# and with the files that it writes.
check-clocks-selftest:
	@mkdir -p $(CHECKS_DIR)/clocks_selftest
	@passed=0; failed=0; \
	for case in tests/cases/clocks/*; do \
	  name=$$(basename $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  settings="CLOCK_TARGETS=$$(sed -n 's/^# targets: //p' $$case)"; \
	  run=$(SIGNOFF_RUN_A); \
	  case $$case in \
	    *.sdc) settings="CLOCK_EXTRA_SDC=$$case";; \
	    *.parasitics) \
	      run=$(CHECKS_DIR)/clocks_selftest/$$name.run; \
	      rm -rf $$run; mkdir -p $$run/parasitics; \
	      for file in $(abspath $(SIGNOFF_RUN_A))/report.json $(abspath $(SIGNOFF_RUN_A))/parasitics/*.spef; do \
	        relative=$${file#$(abspath $(SIGNOFF_RUN_A))/}; \
	        if grep -qx "# without: $$relative" $$case; then continue; fi; \
	        if grep -q "^# file $$relative: " $$case; then \
	          sed -n "s|^# file $$relative: ||p" $$case > $$run/$$relative; \
	        else \
	          ln -s $$file $$run/$$relative; \
	        fi; \
	      done;; \
	  esac; \
	  log=$(CHECKS_DIR)/clocks_selftest/$$name.log; \
	  echo "clocks self-test: $$name, expecting $$expect to fail"; \
	  if { $(call CHECK_CLOCKS,$$log,$(FINAL_DEF_A),$$run,func,env "$$settings"); } > /dev/null; then \
	    echo "clocks self-test: $$name passed the check"; failed=$$((failed + 1)); \
	  elif ! grep -q "^clocks: .*$$expect.*: FAIL$$" $$log; then \
	    echo "clocks self-test: $$name failed, but not on $$expect"; failed=$$((failed + 1)); \
	  else \
	    grep -m 3 "^clocks: .*$$expect.*: FAIL$$" $$log | sed "s/^/clocks self-test: $$name: /"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Check the antenna ratios at the SRAM clock pins with the open checker: LOG, DEF, REPORT
CHECK_ANTENNAS = SRAM_LEF=$(SRAM_LEF) ANTENNA_DEF=$(2) ANTENNA_REPORT=$(3) \
  openroad -no_splash -exit scripts/check_sram_clock_antennas.tcl > $(1) 2>&1

check-antennas-a:
	@mkdir -p $(CHECKS_DIR)/antennas
	@$(call CHECK_ANTENNAS,$(CHECKS_DIR)/antennas/a.log,$(FINAL_DEF_A),$(CHECKS_DIR)/antennas/a.rpt); status=$$?; \
	grep -E '^antennas: |^Error' $(CHECKS_DIR)/antennas/a.log; exit $$status

check-antennas-b:
	@mkdir -p $(CHECKS_DIR)/antennas
	@$(call CHECK_ANTENNAS,$(CHECKS_DIR)/antennas/b.log,$(FINAL_DEF_B),$(CHECKS_DIR)/antennas/b.rpt); status=$$?; \
	grep -E '^antennas: |^Error' $(CHECKS_DIR)/antennas/b.log; exit $$status

# The case is a routed SRAM clock net whose pin is reached by a via3, which the checker charges with the
# net's met4 and gives no diode credit: the check must fail on it
check-antennas-selftest:
	@mkdir -p $(CHECKS_DIR)/antennas_selftest
	@if $(call CHECK_ANTENNAS,$(CHECKS_DIR)/antennas_selftest/case.log,tests/cases/antenna/sram_clock_via3.def,$(CHECKS_DIR)/antennas_selftest/case.rpt); then \
	  echo "antennas self-test: the case passed the check"; exit 1; \
	fi; \
	grep -q '^antennas: 1 nets, 2 pins, 1 violations' $(CHECKS_DIR)/antennas_selftest/case.log \
	  || { echo "antennas self-test: the check failed, but not on the one violation of the case"; exit 1; }; \
	echo "antennas self-test: the case fails the check, as it must"
