# Speed study on release 1.2's routed layouts

# The layouts of make release-build RELEASE=1.2 and the parasitics of a sign-off run on them
SPEED_BUILD ?= build/release_1.2/src/build
SPEED_DIR ?= build/speed
SPEED_THREADS ?= 4
SPEED_REVISIONS := a b
SPEED_POINTS := 1 2 3 4
SPEED_LEF_DIR ?= $(FLOW_HOME)/platforms/sky130hd/lef
SPEED_CELL_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# Both revisions read the SRAM view that the flow of revision A copied, as sign-off does
SPEED_SRAM_LEF ?= $(SPEED_BUILD)/flow_a/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SPEED_SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SPEED_CASES := tests/cases/speed_study

.PHONY: speed-study speed-constraints speed-timing speed-tables speed-study-selftest

speed-study: speed-timing
	$(MAKE) --no-print-directory speed-tables

SPEED_SDC_FILES := $(foreach point,$(SPEED_POINTS),$(SPEED_DIR)/constraints/point$(point)/roa_func.sdc)

speed-constraints: $(SPEED_SDC_FILES)

$(SPEED_SDC_FILES) &: scripts/speed_study/write_constraints.py $(wildcard constraints/roa_*.sdc)
	python3 scripts/speed_study/write_constraints.py --source constraints --out $(SPEED_DIR)/constraints

# Time one revision at one point and corner: revision, point, corner, side
define SPEED_RUN
$(SPEED_DIR)/$(1)/point$(2)_$(3)/summary.rpt: $(SPEED_DIR)/constraints/point$(2)/roa_func.sdc scripts/speed_study/time_point.tcl
	@echo "speed study: revision $(1), point $(2), $(3), $(4)"
	mkdir -p $(SPEED_DIR)/$(1)
	SPEED_LEFS="$(SPEED_LEF_DIR)/sky130_fd_sc_hd.tlef $(SPEED_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  $(SPEED_SRAM_LEF)" \
	SPEED_LIBS="$(SPEED_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib $(SPEED_SRAM_LIB)" \
	SPEED_DEF=$(SPEED_BUILD)/flow_$(1)/results/sky130hd/roa/base/6_final.def \
	SPEED_SPEF=$(SPEED_BUILD)/signoff/roa_$(1)/parasitics/$(3).spef \
	SPEED_SDC=$(SPEED_DIR)/constraints/point$(2)/roa_func.sdc SPEED_SIDE=$(4) SPEED_OUT=$(SPEED_DIR)/$(1)/point$(2)_$(3) \
	  openroad -no_splash -threads $(SPEED_THREADS) -exit scripts/speed_study/time_point.tcl \
	  > $(SPEED_DIR)/$(1)/point$(2)_$(3).log 2>&1 \
	  || { grep -v '^\[INFO' $(SPEED_DIR)/$(1)/point$(2)_$(3).log | tail -5; exit 1; }
SPEED_REPORTS += $(SPEED_DIR)/$(1)/point$(2)_$(3)/summary.rpt
endef

$(foreach revision,$(SPEED_REVISIONS),$(foreach point,$(SPEED_POINTS),\
  $(eval $(call SPEED_RUN,$(revision),$(point),ss_100C_1v60,max))))
$(foreach revision,$(SPEED_REVISIONS),$(eval $(call SPEED_RUN,$(revision),3,ff_n40C_1v95,min)))

speed-timing: $(SPEED_REPORTS)

# Record the run beside the reports, so that every table names it. SPEED_BUILD is left out of the
# command, because it names a folder of this machine.
speed-tables:
	@echo "command: make speed-study" > $(SPEED_DIR)/run.txt
	@echo "commit: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- scripts constraints || echo ' with changes')" \
	  >> $(SPEED_DIR)/run.txt
	@echo "date: $$(date +%F)" >> $(SPEED_DIR)/run.txt
	python3 scripts/speed_study/tabulate.py --dir $(SPEED_DIR) --sram-lib $(SPEED_SRAM_LIB) \
	  $(foreach revision,$(SPEED_REVISIONS),--power $(revision)=$(SPEED_BUILD)/signoff/roa_$(revision)/power/instances.tsv) \
	  --out $(SPEED_DIR)/tables.rst

# Each script must fail on its bad case, with its own message
speed-study-selftest: speed-constraints
	@mkdir -p $(SPEED_DIR)/selftest
	@echo "speed self-test: the generator on constraints without the register period"
	@if python3 scripts/speed_study/write_constraints.py --source $(SPEED_CASES)/constraints \
	    --out $(SPEED_DIR)/selftest/constraints > $(SPEED_DIR)/selftest/constraints.log 2>&1; then \
	  cat $(SPEED_DIR)/selftest/constraints.log; echo "speed self-test: the generator passed a bad input"; exit 1; fi
	@cat $(SPEED_DIR)/selftest/constraints.log
	@grep -q 'reg_period is not set' $(SPEED_DIR)/selftest/constraints.log \
	  || { echo "speed self-test: the generator failed, but not on the missing period"; exit 1; }
	@echo "speed self-test: the timing script on parasitics of a few nets only"
	@if SPEED_LEFS="$(SPEED_LEF_DIR)/sky130_fd_sc_hd.tlef $(SPEED_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	      $(SPEED_SRAM_LEF)" \
	    SPEED_LIBS="$(SPEED_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SPEED_SRAM_LIB)" \
	    SPEED_DEF=$(SPEED_BUILD)/flow_a/results/sky130hd/roa/base/6_final.def SPEED_SPEF=$(SPEED_CASES)/few_nets.spef \
	    SPEED_SDC=$(SPEED_DIR)/constraints/point3/roa_func.sdc SPEED_SIDE=max SPEED_OUT=$(SPEED_DIR)/selftest/timing \
	    openroad -no_splash -threads $(SPEED_THREADS) -exit scripts/speed_study/time_point.tcl \
	    > $(SPEED_DIR)/selftest/timing.log 2>&1; then \
	  echo "speed self-test: the timing script passed a bad input"; exit 1; fi
	@grep -v '^\[INFO' $(SPEED_DIR)/selftest/timing.log | tail -2
	@grep -q 'loaded drivers lack parasitics' $(SPEED_DIR)/selftest/timing.log \
	  || { echo "speed self-test: the timing script failed, but not on the missing parasitics"; exit 1; }
	@echo "speed self-test: the tables on a path report cut short"
	@if python3 scripts/speed_study/tabulate.py --dir $(SPEED_CASES)/reports --sram-lib $(SPEED_SRAM_LIB) \
	    --out $(SPEED_DIR)/selftest/tables.rst > $(SPEED_DIR)/selftest/tables.log 2>&1; then \
	  cat $(SPEED_DIR)/selftest/tables.log; echo "speed self-test: the tables passed a bad input"; exit 1; fi
	@cat $(SPEED_DIR)/selftest/tables.log
	@grep -q 'ends inside a path' $(SPEED_DIR)/selftest/tables.log \
	  || { echo "speed self-test: the tables failed, but not on the cut report"; exit 1; }
	@echo "speed self-test: every script fails on its bad input, as it must"

# Classes of the speed study on this checkout's own layouts at the grade's constraints, with sign-off's
# slow-corner parasitics: every endpoint within GRADE_WINDOW ns of failing, by class
GRADE_DIR ?= build/grade
GRADE_WINDOW ?= 2.0
GRADE_SIGNOFF ?= build/signoff

define GRADE_RUN
$(GRADE_DIR)/$(1)/summary.rpt: constraints/roa_func.sdc scripts/speed_study/time_point.tcl
	@echo "grade classes: revision $(1)"
	mkdir -p $(GRADE_DIR)
	SPEED_LEFS="$(SPEED_LEF_DIR)/sky130_fd_sc_hd.tlef $(SPEED_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	  build/flow_a/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	SPEED_LIBS="$(SPEED_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SPEED_SRAM_LIB)" \
	SPEED_DEF=build/flow_$(1)/results/sky130hd/roa/base/6_final.def \
	SPEED_SPEF=$(GRADE_SIGNOFF)/roa_$(1)/parasitics/ss_100C_1v60.spef \
	SPEED_SDC=constraints/roa_func.sdc SPEED_SIDE=max SPEED_SLACK_MAX=$(GRADE_WINDOW) SPEED_OUT=$(GRADE_DIR)/$(1) \
	  openroad -no_splash -threads $(SPEED_THREADS) -exit scripts/speed_study/time_point.tcl \
	  > $(GRADE_DIR)/$(1).log 2>&1 \
	  || { grep -v '^\[INFO' $(GRADE_DIR)/$(1).log | tail -5; exit 1; }
endef
$(eval $(call GRADE_RUN,a))
$(eval $(call GRADE_RUN,b))

.PHONY: grade-classes
grade-classes: $(GRADE_DIR)/a/summary.rpt $(GRADE_DIR)/b/summary.rpt
	python3 scripts/grade_classes.py --window $(GRADE_WINDOW) --out $(GRADE_DIR)/classes.rst \
	  --title "Setup at ss by class on the grade's layouts, sign-off's parasitics" A=$(GRADE_DIR)/a B=$(GRADE_DIR)/b

# Worst paths between the FIFOs' core sides and the sequencer on each placed layout, on placement estimates
.PHONY: grade-pop-placed
grade-pop-placed:
	mkdir -p $(GRADE_DIR)
	for revision in a b; do \
	  POP_DB=build/flow_$$revision/results/sky130hd/roa/base/3_place.odb \
	  POP_SDC=build/flow_$$revision/results/sky130hd/roa/base/3_place.sdc \
	  POP_SRAM_LIB=build/flow_a/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  POP_OUT=$(GRADE_DIR)/pop_placed_$$revision.txt \
	    $(PNR_EXE) -threads $(SPEED_THREADS) -exit scripts/pop_paths.tcl > $(GRADE_DIR)/pop_placed_$$revision.log 2>&1 \
	    || { tail -5 $(GRADE_DIR)/pop_placed_$$revision.log; exit 1; }; \
	  cat $(GRADE_DIR)/pop_placed_$$revision.txt; \
	done
