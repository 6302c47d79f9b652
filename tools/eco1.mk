# Change 1 on the released layouts, run by laypnr and the flow's finishing steps

ECO1_VARIANT := eco1
RESULTS_A_ECO1 = $(FLOW_A)/results/sky130hd/roa/$(ECO1_VARIANT)
RESULTS_B_ECO1 = $(FLOW_B)/results/sky130hd/roa/$(ECO1_VARIANT)
LOGS_A_ECO1 = $(FLOW_A)/logs/sky130hd/roa/$(ECO1_VARIANT)
LOGS_B_ECO1 = $(FLOW_B)/logs/sky130hd/roa/$(ECO1_VARIANT)
REPORTS_A_ECO1 = $(FLOW_A)/reports/sky130hd/roa/$(ECO1_VARIANT)
REPORTS_B_ECO1 = $(FLOW_B)/reports/sky130hd/roa/$(ECO1_VARIANT)

# The router cures antenna violations on the rerouted nets with metal bridges only, since a diode would
# add a cell to the base layers
ECO1_ROUTE_ARGS = -bridge_antennas

.PHONY: eco1-synth eco1-layout eco1-a eco1-b signoff-a-eco1 signoff-b-eco1

# Synthesize the patched RTL copy, which sign-off's equivalence takes as the changed design
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_DESIGN_JSON=eco/roa_eco1.json

# Rewire the spares on the released database, after its checksum shows it to be the released one
define ECO1_STAGES
$$(RESULTS_$(1)_ECO1)/6_1_fill.odb: $$(FLOW_$(1))/roa_$(2).gds eco/eco1.tcl eco/released.sha256
	$$(MAKE) --no-print-directory eco1-start-$(2)
	mkdir -p $$(RESULTS_$(1)_ECO1) $$(LOGS_$(1)_ECO1) $$(REPORTS_$(1)_ECO1)
	rm -f $$(RESULTS_$(1)_ECO1)/*
	ECO_START_ODB=$$(RESULTS_$(1))/6_final.odb ECO_OUT_ODB=$$(RESULTS_$(1)_ECO1)/6_1_fill.odb \
	  ECO_REPORT=$$(REPORTS_$(1)_ECO1)/eco1.rpt ECO_DRC_REPORT=$$(REPORTS_$(1)_ECO1)/eco1_drc.rpt \
	  ECO_ANTENNA_REPORT=$$(REPORTS_$(1)_ECO1)/eco1_antenna.rpt ECO_ROUTE_ARGS="$$(ECO1_ROUTE_ARGS)" \
	  $$(PNR_EXE) -threads $$(PNR_THREADS) -exit eco/eco1.tcl > $$(LOGS_$(1)_ECO1)/eco1.log 2>&1 \
	  || { tail -20 $$(LOGS_$(1)_ECO1)/eco1.log; exit 1; }
	grep -E '^eco1: (link|nets|[0-9]+ cells)' $$(LOGS_$(1)_ECO1)/eco1.log
	cp $$(RESULTS_$(1))/6_final.sdc $$(RESULTS_$(1)_ECO1)/6_1_fill.sdc

# Final report, netlist and parasitics of the changed layout
$$(RESULTS_$(1)_ECO1)/6_final.def: $$(RESULTS_$(1)_ECO1)/6_1_fill.odb flow/final_post.tcl
	$$(ORFS_$(1)) FLOW_VARIANT=$$(ECO1_VARIANT) do-6_report
	$$(call SDC_MISS,$$(LOGS_$(1)_ECO1)/6_report.log)

# GDS of the changed layout, with the pin shapes copied to the drawing datatype
$$(FLOW_$(1))/roa_$(2)_eco1.gds: $$(RESULTS_$(1)_ECO1)/6_final.def flow/gds_pins.py
	$$(ORFS_$(1)) FLOW_VARIANT=$$(ECO1_VARIANT) do-gds
	klayout -zz -r flow/gds_pins.py -rd input=$$(RESULTS_$(1)_ECO1)/6_final.gds -rd output=$$@ \
	  > $$(FLOW_$(1))/gds_pins_eco1.log 2>&1 || { tail $$(FLOW_$(1))/gds_pins_eco1.log; exit 1; }
	cat $$(FLOW_$(1))/gds_pins_eco1.log

eco1-$(2): $$(FLOW_$(1))/roa_$(2)_eco1.gds

signoff-$(2)-eco1: $$(FLOW_$(1))/roa_$(2)_eco1.gds eco1-synth
	signoff run signoff/roa_$(2)_eco1.toml -j $$(PNR_THREADS) --record --out build/signoff/roa_$(2)_eco1
endef
$(eval $(call ECO1_STAGES,A,a))
$(eval $(call ECO1_STAGES,B,b))

# Both changed layouts
eco1-layout: eco1-a eco1-b
