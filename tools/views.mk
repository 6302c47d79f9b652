# Hand-off views of the routed layout

VIEWS_DIR ?= build/views
LAYOUT_VIEWS_OUTLINE = $(FLOW_A)/outline.mk
LAYOUT_VIEWS_TECH_LEF = $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
LAYOUT_VIEWS_LIBRARY = scripts/views/layout_files.py
LAYOUT_VIEWS_CASES = tests/cases/views
# Pin tables of the released layouts, which every later layout must keep
LAYOUT_VIEWS_RELEASED_PINS = doc/pins
# Keep the shared reader module from leaving compiled copies in the checkout
LAYOUT_VIEWS_PYTHON = python3 -B

.PHONY: views-layout-a views-layout-b views-layout-check-a views-layout-check-b views-selftest-layout

# Released layouts
LAYOUT_VIEWS_SOURCE_A = $(RESULTS_A)/6_final.def
LAYOUT_VIEWS_SOURCE_B = $(RESULTS_B)/6_final.def
LAYOUT_VIEWS_GDS_A = $(FLOW_A)/roa_a.gds
LAYOUT_VIEWS_GDS_B = $(FLOW_B)/roa_b.gds
LAYOUT_VIEWS_BUILD_A = gds-a
LAYOUT_VIEWS_BUILD_B = gds-b
LAYOUT_VIEWS_NAME_A = A
LAYOUT_VIEWS_NAME_B = B

# Without a routed layout, say which command builds it
$(RESULTS_A)/6_final.def $(RESULTS_A)/6_final.odb $(RESULTS_B)/6_final.def $(RESULTS_B)/6_final.odb:
	@echo "views: $@ is missing, so build the routed layouts with make layout first"; exit 1

# GDS, LEF abstract, netlists and pin table of one layout: layout key (A, B), file stem (a, b),
# outline revision (a or b). The views are taken from the routed layout as it stands, and never start
# the layout flow again, so that they can be written from the chosen run after later runs were tried.
define LAYOUT_VIEWS_RULES
LAYOUT_VIEWS_$(1) = $(VIEWS_DIR)/roa_$(2)
LAYOUT_VIEWS_FILES_$(1) = $$(addprefix $$(LAYOUT_VIEWS_$(1))/roa_$(2),.gds .lef .v _pg.v _pins.csv _pins.rst)

$$(LAYOUT_VIEWS_$(1))/roa_$(2).gds: $$(LAYOUT_VIEWS_SOURCE_$(1))
	@test -f $$(LAYOUT_VIEWS_GDS_$(1)) -a ! $$(LAYOUT_VIEWS_GDS_$(1)) -ot $$< \
	  || { echo "views: $$(LAYOUT_VIEWS_GDS_$(1)) is missing or older than $$<," \
	    "so run make $$(LAYOUT_VIEWS_BUILD_$(1)) first"; exit 1; }
	mkdir -p $$(dir $$@)
	cp $$(LAYOUT_VIEWS_GDS_$(1)) $$@

$$(LAYOUT_VIEWS_$(1))/roa_$(2).lef: $$(LAYOUT_VIEWS_SOURCE_$(1)) scripts/views/write_lef.py $(LAYOUT_VIEWS_LIBRARY)
	mkdir -p $$(dir $$@)
	$(LAYOUT_VIEWS_PYTHON) scripts/views/write_lef.py --def $$(RESULTS_$(1))/6_final.def --output $$@

$$(LAYOUT_VIEWS_$(1))/roa_$(2).v $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pg.v &: $$(RESULTS_$(1))/6_final.odb \
  flow/views/netlist.tcl
	mkdir -p $$(LAYOUT_VIEWS_$(1))
	VIEWS_ODB=$$< VIEWS_NETLIST=$$(LAYOUT_VIEWS_$(1))/roa_$(2).v \
	  VIEWS_PG_NETLIST=$$(LAYOUT_VIEWS_$(1))/roa_$(2)_pg.v \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/views/netlist.tcl > $$(LAYOUT_VIEWS_$(1))/netlist.log 2>&1 \
	  || { tail $$(LAYOUT_VIEWS_$(1))/netlist.log; exit 1; }
	grep "^netlist views:" $$(LAYOUT_VIEWS_$(1))/netlist.log

$$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.csv $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.rst &: $$(LAYOUT_VIEWS_SOURCE_$(1)) \
  scripts/views/pin_table.py $(LAYOUT_VIEWS_LIBRARY)
	mkdir -p $$(LAYOUT_VIEWS_$(1))
	$(LAYOUT_VIEWS_PYTHON) scripts/views/pin_table.py --def $$(RESULTS_$(1))/6_final.def \
	  --csv $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.csv --rst $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.rst \
	  --title "Pins of outline revision $$(LAYOUT_VIEWS_NAME_$(1))"

views-layout-$(subst _,-,$(2)): $$(LAYOUT_VIEWS_FILES_$(1))

# Run every check, and fail at the end if one failed
views-layout-check-$(subst _,-,$(2)): $$(LAYOUT_VIEWS_FILES_$(1)) $$(LAYOUT_VIEWS_A)/roa_a_pins.csv
	@failed=0; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_lef.py --lef $$(LAYOUT_VIEWS_$(1))/roa_$(2).lef \
	  --def $$(RESULTS_$(1))/6_final.def --outline $(LAYOUT_VIEWS_OUTLINE) --revision $(3) \
	  --tech-lef $(LAYOUT_VIEWS_TECH_LEF) || failed=1; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_gds.py --gds $$(LAYOUT_VIEWS_$(1))/roa_$(2).gds \
	  --def $$(RESULTS_$(1))/6_final.def || failed=1; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_pins.py --table $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.csv \
	  --lef $$(LAYOUT_VIEWS_$(1))/roa_$(2).lef --outline $(LAYOUT_VIEWS_OUTLINE) --revision $(3) \
	  $(if $(filter b,$(3)),--reference $$(LAYOUT_VIEWS_A)/roa_a_pins.csv) || failed=1; \
	if cmp -s $$(LAYOUT_VIEWS_$(1))/roa_$(2)_pins.rst $(LAYOUT_VIEWS_RELEASED_PINS)_$(3).rst; then \
	  echo "views: pin table of revision $$(LAYOUT_VIEWS_NAME_$(1)) equals the released one, $(LAYOUT_VIEWS_RELEASED_PINS)_$(3).rst"; \
	else \
	  echo "views: pin table of revision $$(LAYOUT_VIEWS_NAME_$(1)) differs from the released one, $(LAYOUT_VIEWS_RELEASED_PINS)_$(3).rst: FAIL"; failed=1; \
	fi; \
	test $$$$failed -eq 0 && echo "views of revision $$(LAYOUT_VIEWS_NAME_$(1)): all checks pass" \
	  || { echo "views of revision $$(LAYOUT_VIEWS_NAME_$(1)): FAIL"; exit 1; }
endef
$(eval $(call LAYOUT_VIEWS_RULES,A,a,a))
$(eval $(call LAYOUT_VIEWS_RULES,B,b,b))

# Each check on its edited inputs: the LEF, GDS and pin cases on revision A, the strip and
# revision cases on B
views-selftest-layout: $(LAYOUT_VIEWS_FILES_A) $(LAYOUT_VIEWS_FILES_B)
	@failed=0; \
	for revision in a b; do \
	  results=$$( [ $$revision = a ] && echo $(RESULTS_A) || echo $(RESULTS_B) ); \
	  views=$(VIEWS_DIR)/roa_$$revision; \
	  $(LAYOUT_VIEWS_PYTHON) scripts/views/check_lef.py --lef $$views/roa_$$revision.lef \
	    --def $$results/6_final.def --outline $(LAYOUT_VIEWS_OUTLINE) --revision $$revision --tech-lef $(LAYOUT_VIEWS_TECH_LEF) \
	    --self-test $(LAYOUT_VIEWS_CASES) || failed=1; \
	done; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_gds.py --gds $(LAYOUT_VIEWS_A)/roa_a.gds \
	  --def $(RESULTS_A)/6_final.def --self-test $(LAYOUT_VIEWS_CASES) || failed=1; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_pins.py --table $(LAYOUT_VIEWS_A)/roa_a_pins.csv \
	  --lef $(LAYOUT_VIEWS_A)/roa_a.lef --outline $(LAYOUT_VIEWS_OUTLINE) --revision a --self-test $(LAYOUT_VIEWS_CASES) || failed=1; \
	$(LAYOUT_VIEWS_PYTHON) scripts/views/check_pins.py --table $(LAYOUT_VIEWS_B)/roa_b_pins.csv \
	  --lef $(LAYOUT_VIEWS_B)/roa_b.lef --outline $(LAYOUT_VIEWS_OUTLINE) --revision b --reference $(LAYOUT_VIEWS_A)/roa_a_pins.csv \
	  --self-test $(LAYOUT_VIEWS_CASES) || failed=1; \
	if cmp -s $(LAYOUT_VIEWS_A)/roa_a_pins.rst $(LAYOUT_VIEWS_RELEASED_PINS)_b.rst; then \
	  echo "views self-test: revision A's pin table equals revision B's released one"; failed=1; \
	else \
	  echo "views self-test: revision A's pin table against revision B's released one fails, as it must"; \
	fi; \
	test $$failed -eq 0 && echo "views self-test: every check fails on its cases" \
	  || { echo "views self-test: FAIL"; exit 1; }
