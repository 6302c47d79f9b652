# Measurements on a routed layout and its last whole sign-off, run by the router's timer

MEASURE_DIR ?= build/measure
MEASURE_REVISION ?= a
MEASURE_RESULTS = $(ROA_ROOT)/build/flow_$(MEASURE_REVISION)/results/sky130hd/roa/base
MEASURE_SIGNOFF = $(ROA_ROOT)/build/signoff/roa_$(MEASURE_REVISION)
MEASURE_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_CUTS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

.PHONY: exceptions rc-correlation

# Endpoints under each timing exception, per mode, on the routed layout with sign-off's slow parasitics
exceptions:
	mkdir -p $(MEASURE_DIR)
	for mode in func shift; do \
	  EXCEPTIONS_DESIGN=$(MEASURE_RESULTS)/6_final.odb EXCEPTIONS_SPEF=$(MEASURE_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  EXCEPTIONS_SDC=constraints/roa_$$mode.sdc EXCEPTIONS_LIBS="$(MEASURE_SLOW_LIB) $(SRAM_LIB)" \
	  EXCEPTIONS_REPORT=$(MEASURE_DIR)/exceptions_$(MEASURE_REVISION)_$$mode.tsv EXCEPTIONS_DETAIL=1 \
	  $(PNR_EXE) -threads 2 -exit scripts/count_exceptions.tcl > $(MEASURE_DIR)/exceptions_$(MEASURE_REVISION)_$$mode.log 2>&1 \
	  || { tail $(MEASURE_DIR)/exceptions_$(MEASURE_REVISION)_$$mode.log; exit 1; }; \
	done

# The flow's parasitics against sign-off's on the 50 longest nets and the 50 worst paths: sign-off's files
# first, since that pass chooses the nets and endpoints
RC_COMMON = RC_LAYOUT=$(MEASURE_RESULTS)/6_final.odb RC_SDC=$(MEASURE_SIGNOFF)/timing/func/ss_100C_1v60/effective.sdc \
  RC_SDC_CAP_UNIT=fF RC_SRAM_LIB=$(SRAM_LIB) RC_SRAM_LEF=$(SRAM_LEF) RC_SELECTION=$(MEASURE_DIR)/rc_selection.txt RC_COUNT=50
RC_RUN = $(PNR_EXE) -threads $(PNR_THREADS) -exit

rc-correlation:
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/rc_selection.txt
	for model in max min; do \
	  $(RC_COMMON) RC_RULES=$(KIT_RULES).$$model.calibre RC_CUTS="$(KIT_CUTS)" RC_SPEF=$(MEASURE_DIR)/kit_$$model.spef \
	    $(RC_RUN) scripts/rc_extract.tcl > $(MEASURE_DIR)/kit_$$model.log 2>&1 || exit 1; \
	done
	$(RC_COMMON) RC_PARASITICS=spef RC_SPEF_SLOW=$(MEASURE_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  RC_SPEF_FAST=$(MEASURE_SIGNOFF)/parasitics/ff_n40C_1v95.spef RC_OUTPUT=$(MEASURE_DIR)/rc_signoff.tsv \
	  $(RC_RUN) scripts/rc_compare.tcl > $(MEASURE_DIR)/rc_signoff.log 2>&1
	$(RC_COMMON) RC_PARASITICS=spef RC_SPEF_SLOW=$(MEASURE_DIR)/kit_max.spef RC_SPEF_FAST=$(MEASURE_DIR)/kit_min.spef \
	  RC_OUTPUT=$(MEASURE_DIR)/rc_kit.tsv $(RC_RUN) scripts/rc_compare.tcl > $(MEASURE_DIR)/rc_kit.log 2>&1
	$(RC_COMMON) RC_PARASITICS=estimate RC_LAYER_TCL=$(ORFS_PLATFORM_DIR)/setRC.tcl RC_OUTPUT=$(MEASURE_DIR)/rc_estimate.tsv \
	  $(RC_RUN) scripts/rc_compare.tcl > $(MEASURE_DIR)/rc_estimate.log 2>&1
	python3 scripts/rc_table.py --reference $(MEASURE_DIR)/rc_signoff.tsv \
	  --run "Estimate, platform values=$(MEASURE_DIR)/rc_estimate.tsv" --run "Extraction, kit rules=$(MEASURE_DIR)/rc_kit.tsv"
