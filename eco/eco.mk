# Change 1 of release 1.1: LOCK_LOST set only for enabled links

ECO1_DIR := build/eco1
upper = $(subst a,A,$(subst b,B,$(1)))
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

# Copy the frozen RTL, model and testbench and apply the change to the copy
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done
	touch $@

# Hold the rebuilt start of the change to the released layout, by the checksums of the release run's build
.PHONY: eco1-start-a eco1-start-b eco1-start-selftest eco1-released-checksums
ECO1_CHECKSUMS ?= eco/released.sha256

eco1-start-a eco1-start-b: eco1-start-%:
	@echo "eco1: checking the rebuilt layout of revision $* against the released one"
	@grep -v '^#' $(ECO1_CHECKSUMS) | grep ' build/flow_$*/' | sha256sum --strict -c - \
	  || { echo "eco1: the rebuilt layout of revision $* is not the released one"; exit 1; }

# The case gives revision A's database a wrong checksum: the check must fail on it
eco1-start-selftest:
	@if $(MAKE) --no-print-directory eco1-start-a ECO1_CHECKSUMS=tests/cases/eco/wrong_a.sha256; then \
	  echo "eco1 self-test: the wrong checksum passed"; exit 1; \
	fi
	@echo "eco1 self-test: the wrong checksum fails the check, as it must"

# Write the checksums from a build of the release commit, given as RELEASE_BUILD=FOLDER (the folder that holds build/)
eco1-released-checksums:
	@test -n "$(RELEASE_BUILD)" || { echo "eco1: give RELEASE_BUILD=FOLDER"; exit 1; }
	{ echo "# Checksums of the released layouts of release 1.0, from the release run's build of commit cbf68c0"; \
	  echo "# (sha256sum of each file, written by make eco1-released-checksums); the GDS carries its write time, so the"; \
	  echo "# database and DEF stand for it"; \
	  cd $(RELEASE_BUILD) && sha256sum build/flow_{a,b}/results/sky130hd/roa/base/6_final.{odb,def}; } > eco/released.sha256

# Own checks of the changed layouts, as made for the released ones
.PHONY: eco1-checks scan-sim-a-eco1 scan-sim-b-eco1 check-antennas-a-eco1 check-antennas-b-eco1 \
  check-floorplan-a-eco1 check-floorplan-b-eco1 check-floorplan-eco1-selftest

eco1-checks: scan-sim-a-eco1 scan-sim-b-eco1 check-antennas-a-eco1 check-antennas-b-eco1 xprop-eco1 latency-eco1 \
  check-floorplan-a-eco1 check-floorplan-b-eco1

# Shift through every chain of each changed netlist, in the order of the stitched one
scan-sim-a-eco1:
	tests/scan/run.sh $(RESULTS_A_ECO1)/6_final.v $(SCAN_NETLIST) $(CHECKS_DIR)/scan_a_eco1

scan-sim-b-eco1:
	tests/scan/run.sh $(RESULTS_B_ECO1)/6_final.v $(SCAN_NETLIST) $(CHECKS_DIR)/scan_b_eco1

# Antenna ratios at the SRAM clock pins of each changed layout
check-antennas-a-eco1 check-antennas-b-eco1: check-antennas-%-eco1:
	@mkdir -p $(CHECKS_DIR)/antennas
	@$(call CHECK_ANTENNAS,$(CHECKS_DIR)/antennas/$*_eco1.log,$(RESULTS_$(call upper,$*)_ECO1)/6_final.def,$(CHECKS_DIR)/antennas/$*_eco1.rpt); \
	status=$$?; grep -E '^antennas: |^Error' $(CHECKS_DIR)/antennas/$*_eco1.log; exit $$status

# Outline, pins and scan targets of each changed layout; B's pins against A's
check-floorplan-a-eco1:
	$(CHECK_FLOORPLAN) --routed --revision a --def $(RESULTS_A_ECO1)/6_final.def

check-floorplan-b-eco1:
	$(CHECK_FLOORPLAN) --routed --revision b --def $(RESULTS_B_ECO1)/6_final.def --reference $(RESULTS_A_ECO1)/6_final.def

# The case puts a signal wire into the notch of the changed layout of A: the check must fail on it
check-floorplan-eco1-selftest:
	$(CHECK_FLOORPLAN) --routed --revision a --def $(RESULTS_A_ECO1)/6_final.def --self-test tests/cases/floorplan_routed

# Pictures of the region of change 1 on each changed layout, with its nets and rewired spares highlighted
.PHONY: picture-a-eco1 picture-b-eco1
picture-a-eco1 picture-b-eco1: picture-%-eco1:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_$(call upper,$*)_ECO1)/6_final.def PICTURE_PNG=$(FLOW_$(call upper,$*))/eco1_$*.png \
	  openroad -gui -exit eco/picture.tcl > $(FLOW_$(call upper,$*))/picture_eco1.log 2>&1 \
	  || { tail $(FLOW_$(call upper,$*))/picture_eco1.log; exit 1; }
	grep "^picture:" $(FLOW_$(call upper,$*))/picture_eco1.log
	convert $(FLOW_$(call upper,$*))/eco1_$*.png -resize 50% -colors 32 runs/eco1_$*.png

# Worst setup paths at the slow corner and hold paths at the fast one through the new nets, on sign-off's
# layout and parasitics of each changed layout
.PHONY: eco1-paths-a eco1-paths-b
eco1-paths-a eco1-paths-b: eco1-paths-%:
	@mkdir -p $(ECO1_DIR)
	@for pair in max:ss_100C_1v60 min:ff_n40C_1v95; do \
	  check=$${pair%%:*}; corner=$${pair#*:}; \
	  PATHS_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib PATHS_SRAM_LIB=$(SRAM_LIB) \
	  PATHS_ODB=build/signoff/roa_$*_eco1/layout/final.odb PATHS_SPEF=build/signoff/roa_$*_eco1/parasitics/$$corner.spef \
	  PATHS_SDC=constraints/roa_func.sdc PATHS_CHECK=$$check PATHS_CORNER=$$corner \
	  openroad -no_splash -threads 2 -exit eco/paths.tcl > $(ECO1_DIR)/paths_$*_$$check.rpt 2>&1 \
	  || { tail $(ECO1_DIR)/paths_$*_$$check.rpt; exit 1; }; \
	  grep "^paths:" $(ECO1_DIR)/paths_$*_$$check.rpt; \
	done

# Four-state run and line latency on the RTL copy with change 1
.PHONY: xprop-eco1 latency-eco1
xprop-eco1: eco1-src
	tests/xprop/run.sh $(CHECKS_DIR)/xprop_eco1 $(ECO1_SRC)/rtl

latency-eco1: eco1-src
	tests/latency/run.sh eco/roa_eco1.json build/bench/latency_eco1
