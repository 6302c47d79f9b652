# Timing views of the routed layout: parasitics, a timing model and standalone constraints for each corner

VIEWS_DIR ?= build/views
VIEWS_CASES ?= tests/cases/views
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_CHECK_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEWS_MODES = func shift capture
VIEWS_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
VIEWS_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_RCX_ss_100C_1v60 = max
VIEWS_RCX_tt_025C_1v80 = nom
VIEWS_RCX_ff_n40C_1v95 = min
# The router's timer speeds up a gate whose inputs carry one signal, as if they switched together, and the
# open timer does not. Left on, this took 25 ps off an early path through a multiplexer at the slow corner,
# so the model's checks no longer matched the flat block's.
VIEWS_TIMER_SETTINGS = set_joint_inputs 0
VIEWS_LEFS = $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAM_LEF)

# Fail on a timer log that names objects it could not find, or that stopped on an error
VIEWS_LOG_CLEAN = ! grep -E '^Error|^Warning.* not found' $(1) | head -5 | grep . \
  || { echo "timing views: see $(1)"; exit 1; }

.PHONY: views-timing-a views-timing-b views-timing-check-a views-timing-check-b views-selftest-timing

# Files of one layout and corner: layout key (A, B), file stem (a, b), corner
define TIMING_CORNER
# Parasitics, extracted from the DEF by OpenROAD as sign-off extracts them. The slow corner's run also
# writes the netlist that the checks time, so that its names are those of the parasitics.
$$(TIMING_$(1))/roa_$(2)_$(3).spef: $$(LAYOUT_VIEWS_SOURCE_$(1)) flow/views/timing_spef.tcl $(SRAM_LEF)
	mkdir -p $$(TIMING_WORK_$(1))
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$$(RESULTS_$(1))/6_final.def \
	  VIEWS_RULES=$(VIEWS_RCX_RULES).$(VIEWS_RCX_$(3)).calibre VIEWS_SPEF=$$@ \
	  $(if $(filter ss_100C_1v60,$(3)),VIEWS_NETLIST=$$(TIMING_WORK_$(1))/roa_$(2)_flat.v) \
	  openroad -no_splash -threads 1 -exit flow/views/timing_spef.tcl > $$(TIMING_WORK_$(1))/spef_$(3).log 2>&1 \
	  || { tail $$(TIMING_WORK_$(1))/spef_$(3).log; exit 1; }
	grep "^parasitics:" $$(TIMING_WORK_$(1))/spef_$(3).log

# Standalone constraints of each mode, written after the committed ones are read on the routed layout.
# The open timer writes them, because the router's timer chose other reference registers for the port
# budgets than sign-off's does, which moved slack through the ports by up to 0.6 ps.
$$(TIMING_$(1))/roa_$(2)_%_$(3).sdc: $$(TIMING_WORK_$(1))/roa_$(2)_flat.v $$(TIMING_$(1))/roa_$(2)_$(3).spef \
  constraints/roa_%.sdc $(wildcard constraints/*.sdc) flow/views/timing_sdc.tcl
	VIEWS_CELL_LIB=$(VIEWS_CELL_LIBS)$(3).lib VIEWS_SRAM_LIB=$(SRAM_LIB) VIEWS_NETLIST=$$< VIEWS_SPEF=$$(word 2,$$^) \
	  VIEWS_MODE=$$* VIEWS_MODE_SDC=$(ROA_ROOT)/constraints/roa_$$*.sdc VIEWS_CORNER=$(3) \
	  VIEWS_REVISION="$$(LAYOUT_VIEWS_NAME_$(1))" VIEWS_SDC=$$@ ROA_CONSTRAINTS=$(ROA_ROOT)/constraints \
	  sta -no_splash -exit flow/views/timing_sdc.tcl > $$(TIMING_WORK_$(1))/sdc_$$*_$(3).log 2>&1 \
	  || { tail $$(TIMING_WORK_$(1))/sdc_$$*_$(3).log; exit 1; }
	$$(call VIEWS_LOG_CLEAN,$$(TIMING_WORK_$(1))/sdc_$$*_$(3).log)
	grep -E "^constraints:|^worst slack" $$(TIMING_WORK_$(1))/sdc_$$*_$(3).log

# The model is written from constraints without the driving cells, which it would count into every arc
$$(TIMING_WORK_$(1))/roa_$(2)_model_$(3).sdc: $$(TIMING_$(1))/roa_$(2)_func_$(3).sdc
	grep -v '^set_driving_cell ' $$< > $$@
	! grep -q set_driving_cell $$@

# Timing model of the corner, in a session of its own
$$(TIMING_$(1))/roa_$(2)_$(3).lib: $$(RESULTS_$(1))/6_final.odb $$(TIMING_$(1))/roa_$(2)_$(3).spef \
  $$(TIMING_WORK_$(1))/roa_$(2)_model_$(3).sdc flow/views/timing_model.tcl
	VIEWS_CELL_LIB=$(VIEWS_CELL_LIBS)$(3).lib VIEWS_SRAM_LIB=$(SRAM_LIB) VIEWS_ODB=$$< VIEWS_SPEF=$$(word 2,$$^) \
	  VIEWS_MODEL_SDC=$$(word 3,$$^) VIEWS_CORNER=$(3) VIEWS_LIBRARY=roa_$(2)_$(3) VIEWS_MODEL=$$@ \
	  VIEWS_TIMER_SETTINGS="$(VIEWS_TIMER_SETTINGS)" \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/views/timing_model.tcl > $$(TIMING_WORK_$(1))/model_$(3).log 2>&1 \
	  || { tail $$(TIMING_WORK_$(1))/model_$(3).log; exit 1; }
	grep -E "^timing model:|^timer settings:|^worst slack" $$(TIMING_WORK_$(1))/model_$(3).log

# Port timing of the flat block without drivers, as the model is written
$$(TIMING_WORK_$(1))/ports_flat_$(3).tsv: $$(TIMING_WORK_$(1))/roa_$(2)_flat.v $$(TIMING_$(1))/roa_$(2)_$(3).spef \
  $$(TIMING_$(1))/roa_$(2)_func_$(3).sdc flow/views/timing_ports.tcl
	VIEWS_DESIGN=flat VIEWS_CELL_LIB=$(VIEWS_CELL_LIBS)$(3).lib VIEWS_SRAM_LIB=$(SRAM_LIB) VIEWS_NETLIST=$$< \
	  VIEWS_SPEF=$$(word 2,$$^) VIEWS_SDC=$$(word 3,$$^) VIEWS_WORK_SDC=$$(TIMING_WORK_$(1))/ports_flat_$(3).sdc \
	  VIEWS_PORTS=$$@ sta -no_splash -exit flow/views/timing_ports.tcl > $$(TIMING_WORK_$(1))/ports_flat_$(3).log 2>&1 \
	  || { tail $$(TIMING_WORK_$(1))/ports_flat_$(3).log; exit 1; }
	$$(call VIEWS_LOG_CLEAN,$$(TIMING_WORK_$(1))/ports_flat_$(3).log)
	grep "^port timing:" $$(TIMING_WORK_$(1))/ports_flat_$(3).log

# Worst slack per clock of each mode, from the committed constraints with their helpers
$$(TIMING_WORK_$(1))/wns_%_$(3)_original.tsv: $$(TIMING_WORK_$(1))/roa_$(2)_flat.v $$(TIMING_$(1))/roa_$(2)_$(3).spef \
  constraints/roa_%.sdc $(wildcard constraints/*.sdc) flow/views/timing_wns.tcl
	$$(call TIMING_WNS,$(1),$(2),$(3),$$*,original,$(ROA_ROOT)/constraints/roa_$$*.sdc)

# The same from the standalone file in a plain session, which also gives the clock arrival at the
# registers that the port budgets count from and the slack at each port
$$(TIMING_WORK_$(1))/wns_%_$(3)_standalone.tsv: $$(TIMING_WORK_$(1))/roa_$(2)_flat.v \
  $$(TIMING_$(1))/roa_$(2)_$(3).spef $$(TIMING_$(1))/roa_$(2)_%_$(3).sdc flow/views/timing_wns.tcl
	$$(call TIMING_WNS,$(1),$(2),$(3),$$*,standalone,$$(TIMING_$(1))/roa_$(2)_$$*_$(3).sdc)

$$(TIMING_WORK_$(1))/references_%_$(3).tsv $$(TIMING_WORK_$(1))/port_slack_%_$(3).tsv: \
  $$(TIMING_WORK_$(1))/wns_%_$(3)_standalone.tsv
	test -f $$@
endef

# Worst slack run: layout key, file stem, corner, mode, kind of constraints, constraints file
define TIMING_WNS
	VIEWS_CELL_LIB=$(VIEWS_CELL_LIBS)$(3).lib VIEWS_SRAM_LIB=$(SRAM_LIB) \
	  VIEWS_NETLIST=$(TIMING_WORK_$(1))/roa_$(2)_flat.v VIEWS_SPEF=$(TIMING_$(1))/roa_$(2)_$(3).spef \
	  VIEWS_CONSTRAINTS=$(5) VIEWS_SDC=$(6) VIEWS_WNS=$(TIMING_WORK_$(1))/wns_$(4)_$(3)_$(5).tsv \
	  ROA_CONSTRAINTS=$(ROA_ROOT)/constraints \
	  $(if $(filter standalone,$(5)),VIEWS_REFERENCES=$(TIMING_WORK_$(1))/references_$(4)_$(3).tsv) \
	  $(if $(filter standalone-func,$(5)-$(4)),VIEWS_PORT_SLACK=$(TIMING_WORK_$(1))/port_slack_$(4)_$(3).tsv) \
	  sta -no_splash -exit flow/views/timing_wns.tcl > $(TIMING_WORK_$(1))/wns_$(4)_$(3)_$(5).log 2>&1 \
	  || { tail $(TIMING_WORK_$(1))/wns_$(4)_$(3)_$(5).log; exit 1; }
	$(call VIEWS_LOG_CLEAN,$(TIMING_WORK_$(1))/wns_$(4)_$(3)_$(5).log)
endef

# Views and checks of one layout: layout key (A, B), file stem (a, b)
define TIMING_VIEWS
TIMING_$(1) = $(VIEWS_DIR)/roa_$(2)
TIMING_WORK_$(1) = $(VIEWS_DIR)/roa_$(2)/timing
TIMING_FILES_$(1) = $$(foreach corner,$(VIEWS_CORNERS),$$(TIMING_$(1))/roa_$(2)_$$(corner).spef \
  $$(TIMING_$(1))/roa_$(2)_$$(corner).lib \
  $$(foreach mode,$(VIEWS_MODES),$$(TIMING_$(1))/roa_$(2)_$$(mode)_$$(corner).sdc))
TIMING_CHECK_INPUTS_$(1) = $$(TIMING_FILES_$(1)) \
  $$(foreach corner,$(VIEWS_CHECK_CORNERS),$$(TIMING_WORK_$(1))/ports_flat_$$(corner).tsv \
    $$(TIMING_WORK_$(1))/references_func_$$(corner).tsv $$(TIMING_WORK_$(1))/port_slack_func_$$(corner).tsv) \
  $$(foreach mode,$(VIEWS_MODES),$$(foreach corner,$(VIEWS_CORNERS),\
    $$(TIMING_WORK_$(1))/wns_$$(mode)_$$(corner)_original.tsv \
    $$(TIMING_WORK_$(1))/wns_$$(mode)_$$(corner)_standalone.tsv))

$$(foreach corner,$(VIEWS_CORNERS),$$(eval $$(call TIMING_CORNER,$(1),$(2),$$(corner))))

$$(TIMING_WORK_$(1))/roa_$(2)_flat.v: $$(TIMING_$(1))/roa_$(2)_ss_100C_1v60.spef
	test -f $$@

views-timing-$(subst _,-,$(2)): $$(TIMING_FILES_$(1))

# Run every check, and fail at the end if one failed
views-timing-check-$(subst _,-,$(2)): $$(TIMING_CHECK_INPUTS_$(1))
	@failed=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  python3 scripts/views/timing_ports.py --model $$(TIMING_$(1))/roa_$(2)_$$$${corner}.lib \
	    --sdc $$(TIMING_$(1))/roa_$(2)_func_$$$${corner}.sdc --flat $$(TIMING_WORK_$(1))/ports_flat_$$$${corner}.tsv \
	    --work $$(TIMING_WORK_$(1)) --tag $$$$corner || failed=1; \
	  python3 scripts/views/timing_budgets.py --model $$(TIMING_$(1))/roa_$(2)_$$$${corner}.lib \
	    --cell-lib $(VIEWS_CELL_LIBS)$$$${corner}.lib --sdc $$(TIMING_$(1))/roa_$(2)_func_$$$${corner}.sdc \
	    --references $$(TIMING_WORK_$(1))/references_func_$$$${corner}.tsv \
	    --flat-slack $$(TIMING_WORK_$(1))/port_slack_func_$$$${corner}.tsv \
	    --flat $$(TIMING_WORK_$(1))/ports_flat_$$$${corner}.tsv --work $$(TIMING_WORK_$(1)) --tag $$$$corner || failed=1; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  python3 scripts/views/timing_wns.py --mode $$$$mode \
	    $$(foreach corner,$(VIEWS_CORNERS),--corner $$(corner) $$(TIMING_$(1))/roa_$(2)_$$$${mode}_$$(corner).sdc \
	      $$(TIMING_WORK_$(1))/wns_$$$${mode}_$$(corner)_original.tsv \
	      $$(TIMING_WORK_$(1))/wns_$$$${mode}_$$(corner)_standalone.tsv) || failed=1; \
	done; \
	test $$$$failed -eq 0 && echo "timing views of revision $$(LAYOUT_VIEWS_NAME_$(1)): all checks pass" \
	  || { echo "timing views of revision $$(LAYOUT_VIEWS_NAME_$(1)): FAIL"; exit 1; }
endef

$(eval $(call TIMING_VIEWS,A,a))
$(eval $(call TIMING_VIEWS,B,b))

# Each check on its edited inputs, on revision A at the slow corner
VIEWS_SELFTEST_CORNER = ss_100C_1v60
VIEWS_SELFTEST_WORK = $(TIMING_WORK_A)/selftest

views-selftest-timing: $(TIMING_CHECK_INPUTS_A)
	@failed=0; \
	python3 scripts/views/timing_ports.py --model $(TIMING_A)/roa_a_$(VIEWS_SELFTEST_CORNER).lib \
	  --sdc $(TIMING_A)/roa_a_func_$(VIEWS_SELFTEST_CORNER).sdc \
	  --flat $(TIMING_WORK_A)/ports_flat_$(VIEWS_SELFTEST_CORNER).tsv \
	  --work $(VIEWS_SELFTEST_WORK) --tag $(VIEWS_SELFTEST_CORNER) --self-test $(VIEWS_CASES) || failed=1; \
	python3 scripts/views/timing_budgets.py --model $(TIMING_A)/roa_a_$(VIEWS_SELFTEST_CORNER).lib \
	  --cell-lib $(VIEWS_CELL_LIBS)$(VIEWS_SELFTEST_CORNER).lib --sdc $(TIMING_A)/roa_a_func_$(VIEWS_SELFTEST_CORNER).sdc \
	  --references $(TIMING_WORK_A)/references_func_$(VIEWS_SELFTEST_CORNER).tsv \
	  --flat-slack $(TIMING_WORK_A)/port_slack_func_$(VIEWS_SELFTEST_CORNER).tsv \
	  --flat $(TIMING_WORK_A)/ports_flat_$(VIEWS_SELFTEST_CORNER).tsv \
	  --work $(VIEWS_SELFTEST_WORK) --tag $(VIEWS_SELFTEST_CORNER) --self-test $(VIEWS_CASES) || failed=1; \
	python3 scripts/views/timing_wns.py --mode func \
	  --corner $(VIEWS_SELFTEST_CORNER) $(TIMING_A)/roa_a_func_$(VIEWS_SELFTEST_CORNER).sdc \
	    $(TIMING_WORK_A)/wns_func_$(VIEWS_SELFTEST_CORNER)_original.tsv \
	    $(TIMING_WORK_A)/wns_func_$(VIEWS_SELFTEST_CORNER)_standalone.tsv \
	  --work $(VIEWS_SELFTEST_WORK) --cell-lib $(VIEWS_CELL_LIBS)$(VIEWS_SELFTEST_CORNER).lib --sram-lib $(SRAM_LIB) \
	  --netlist $(TIMING_WORK_A)/roa_a_flat.v --spef $(TIMING_A)/roa_a_$(VIEWS_SELFTEST_CORNER).spef \
	  --self-test $(VIEWS_CASES) || failed=1; \
	test $$failed -eq 0 && echo "timing views self-test: every check fails on its cases" \
	  || { echo "timing views self-test: FAIL"; exit 1; }
