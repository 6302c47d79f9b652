# Place and route: the ORFS flow run by laypnr

PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
# Cores for each whole sign-off run, apart from the layout's threads so that the layout repeats exactly
SIGNOFF_JOBS ?= $(PNR_THREADS)
ROA_ROOT := $(abspath .)
# Synthesis output by its own target name, so that make can build it first
ROA_NETLIST ?= $(or $(SYNTH_DIR),build/synth)/roa.v
ROA_SDC ?= constraints/roa_func.sdc
ORFS_PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

FLOW_A = $(ROA_ROOT)/build/flow_a
FLOW_B = $(ROA_ROOT)/build/flow_b
RESULTS_A = $(FLOW_A)/results/sky130hd/roa/base
RESULTS_B = $(FLOW_B)/results/sky130hd/roa/base
LOGS_A = $(FLOW_A)/logs/sky130hd/roa/base
LOGS_B = $(FLOW_B)/logs/sky130hd/roa/base
SWAPPED_NETLIST = $(FLOW_A)/roa_swapped.v
SCAN_NETLIST = $(FLOW_A)/roa_scan.v
SRAM_LIB = $(FLOW_A)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF = $(FLOW_A)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef

ORFS_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) ROA_ROOT=$(ROA_ROOT) ROA_CONSTRAINTS=$(ROA_ROOT)/constraints \
  ROA_SRAM_CLOCK_LAYERS_TCL=$(ROA_ROOT)/tools/sram_clock_layers.tcl \
  ROA_SDC=$(abspath $(ROA_SDC)) ROA_SRAM_LIB=$(SRAM_LIB) ROA_SRAM_LEF=$(SRAM_LEF) ROA_OUTLINE=$(FLOW_A)/outline.mk
ORFS_A = $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) DESIGN_CONFIG=$(ROA_ROOT)/flow/roa_a.mk \
  WORK_HOME=$(FLOW_A) ROA_NETLIST=$(SWAPPED_NETLIST) ROA_SCAN_NETLIST=$(SCAN_NETLIST) \
  -o $(RESULTS_A)/1_2_yosys.v -o $(RESULTS_A)/1_2_yosys.sdc
ORFS_B = $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) DESIGN_CONFIG=$(ROA_ROOT)/flow/roa_b.mk \
  WORK_HOME=$(FLOW_B) ROA_NETLIST=$(SCAN_NETLIST) \
  -o $(RESULTS_B)/1_2_yosys.v -o $(RESULTS_B)/1_2_yosys.sdc

# Fail on constraints that name objects which do not exist, or whose objects the flow removed. STA-3451
# says that the session's default mode gave way to the named modes that the repair times.
SDC_MISS = ! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|is dropped|are left out)' $(1) | grep -v 'STA-3451' \
  || { echo "constraints name missing objects"; exit 1; }

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --outline $(FLOW_A)/outline.mk --netlist $(abspath $(ROA_NETLIST)) \
  --flow-config flow/common.mk --lef $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
  --lef $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: flow-a-floorplan flow-a-place flow-b-floorplan flow-a-picture check-floorplan check-floorplan-b early-a early-b

# SRAM timing view without the 0.04 ns pin slew limit that no cell meets
$(SRAM_LIB): $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	grep -v 'max_transition *: *0.04 *;' $< > $@

# SRAM abstract with a gate area on every input, so that antenna repair protects the macro pins
$(SRAM_LEF): $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

$(FLOW_A)/outline.mk: $(ROA_NETLIST) flow/outline.py
	mkdir -p $(dir $@)
	python3 flow/outline.py --netlist $(ROA_NETLIST) --output $@ \
	  --lef $(ORFS_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --lef $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(SWAPPED_NETLIST): $(ROA_NETLIST) $(SRAM_LIB) flow/scan_swap.tcl
	mkdir -p $(dir $@)
	ROA_NETLIST=$(abspath $(ROA_NETLIST)) ROA_SRAM_LIB=$(SRAM_LIB) ROA_SWAPPED_NETLIST=$@ \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/scan_swap.tcl > $(FLOW_A)/scan_swap.log 2>&1 \
	  || { tail $(FLOW_A)/scan_swap.log; exit 1; }
	grep "scan swap" $(FLOW_A)/scan_swap.log

# Netlist and constraints enter the flow as the results of its synthesis step
$(RESULTS_A)/1_2_yosys.v: $(SWAPPED_NETLIST) $(ROA_SDC) $(wildcard constraints/*.sdc) $(FLOW_A)/outline.mk $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(RESULTS_A)
	rm -f $(RESULTS_A)/1_* $(RESULTS_A)/2_* $(RESULTS_A)/3_*
	cp $(SWAPPED_NETLIST) $(RESULTS_A)/1_2_yosys.v
	cp $(ROA_SDC) $(RESULTS_A)/1_2_yosys.sdc

# Files of the stages after placement, which leave the floorplan and placement as they are
LAYOUT_FILES = flow/layout.mk flow/timing.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/route_pre.tcl flow/route_post.tcl \
  flow/detail_pre.tcl flow/detail_post.tcl flow/fill_post.tcl flow/eco.tcl flow/final_post.tcl
PLACE_FILES = $(filter-out $(LAYOUT_FILES) flow/picture%.tcl,$(wildcard flow/*.tcl flow/*.mk))

$(RESULTS_A)/2_floorplan.odb: $(RESULTS_A)/1_2_yosys.v $(PLACE_FILES)
	rm -f $(RESULTS_A)/2_* $(RESULTS_A)/3_*
	$(ORFS_A) floorplan
	$(call SDC_MISS,$(LOGS_A)/1_synth.log $(LOGS_A)/2_*.log)

$(RESULTS_A)/3_place.odb: $(RESULTS_A)/2_floorplan.odb
	rm -f $(RESULTS_A)/3_*
	$(ORFS_A) place
	$(call SDC_MISS,$(LOGS_A)/3_*.log)

$(RESULTS_B)/1_2_yosys.v: $(RESULTS_A)/3_place.odb $(ROA_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(RESULTS_B)
	rm -f $(RESULTS_B)/1_* $(RESULTS_B)/2_* $(RESULTS_B)/3_*
	cp $(SCAN_NETLIST) $(RESULTS_B)/1_2_yosys.v
	cp $(ROA_SDC) $(RESULTS_B)/1_2_yosys.sdc

$(RESULTS_B)/2_floorplan.odb: $(RESULTS_B)/1_2_yosys.v
	rm -f $(RESULTS_B)/2_*
	$(ORFS_B) floorplan
	$(call SDC_MISS,$(LOGS_B)/1_synth.log $(LOGS_B)/2_*.log)

flow-a-floorplan: $(RESULTS_A)/2_floorplan.odb
flow-a-place: $(RESULTS_A)/3_place.odb
flow-b-floorplan: $(RESULTS_B)/2_floorplan.odb

check-floorplan: $(RESULTS_A)/3_place.odb
	$(CHECK_FLOORPLAN) --revision a --def $(RESULTS_A)/3_place.def
	$(CHECK_FLOORPLAN) --revision a --def $(RESULTS_A)/3_place.def --self-test tests/cases/floorplan

check-floorplan-b: $(RESULTS_B)/2_floorplan.odb
	$(CHECK_FLOORPLAN) --revision b --floorplan --def $(RESULTS_B)/2_floorplan.def --reference $(RESULTS_A)/3_place.def

# Outline, pins and scan targets of each routed layout, B's pins against A's; the case puts a signal wire
# into the notch of A, and the check must fail on it
.PHONY: check-floorplan-routed check-floorplan-routed-selftest
check-floorplan-routed: $(RESULTS_A)/6_final.gds $(RESULTS_B)/6_final.gds
	$(CHECK_FLOORPLAN) --routed --revision a --def $(RESULTS_A)/6_final.def
	$(CHECK_FLOORPLAN) --routed --revision b --def $(RESULTS_B)/6_final.def --reference $(RESULTS_A)/6_final.def

check-floorplan-routed-selftest: $(RESULTS_A)/6_final.gds
	$(CHECK_FLOORPLAN) --routed --revision a --def $(RESULTS_A)/6_final.def --self-test tests/cases/floorplan_routed

early-a: $(RESULTS_A)/3_place.odb
	signoff run signoff/roa_a.toml --early $(RESULTS_A)/3_place.def

early-b: $(RESULTS_B)/2_floorplan.odb
	signoff run signoff/roa_b.toml --early $(RESULTS_B)/2_floorplan.def

# Picture of the placed layout; the router draws none, so the open tool does, and 16 colours keep it small
flow-a-picture: $(RESULTS_A)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_A)/3_place.def PICTURE_PNG=$(FLOW_A)/place_a.png \
	  openroad -gui -exit flow/picture.tcl > $(FLOW_A)/picture.log 2>&1 || { tail $(FLOW_A)/picture.log; exit 1; }
	convert $(FLOW_A)/place_a.png -colors 16 runs/place_a.png

# Later stages of revision B start from its own placement
$(RESULTS_B)/3_place.odb: $(RESULTS_B)/2_floorplan.odb
	rm -f $(RESULTS_B)/3_*
	$(ORFS_B) place
	$(call SDC_MISS,$(LOGS_B)/3_*.log)

# Clock tree, global route, detailed route and finish of one revision, a make target each. Each stage
# removes the results of the stages after it, because the flow judges a stage by its file times alone.
define LAYOUT_STAGES
$$(RESULTS_$(1))/4_cts.odb: $$(RESULTS_$(1))/3_place.odb $$(filter flow/cts_% flow/timing.tcl flow/layout.mk,$$(LAYOUT_FILES))
	rm -f $$(RESULTS_$(1))/4_* $$(RESULTS_$(1))/5_* $$(RESULTS_$(1))/6_*
	$$(ORFS_$(1)) cts
	$$(call SDC_MISS,$$(LOGS_$(1))/4_*.log)

$$(RESULTS_$(1))/5_1_grt.odb: $$(RESULTS_$(1))/4_cts.odb flow/route_pre.tcl flow/route_post.tcl tools/sram_clock_layers.tcl
	rm -f $$(RESULTS_$(1))/5_* $$(RESULTS_$(1))/6_*
	$$(ORFS_$(1)) grt

$$(RESULTS_$(1))/5_route.odb: $$(RESULTS_$(1))/5_1_grt.odb flow/detail_pre.tcl flow/detail_post.tcl flow/fill_post.tcl
	rm -f $$(RESULTS_$(1))/5_2_* $$(RESULTS_$(1))/5_3_* $$(RESULTS_$(1))/5_route* $$(RESULTS_$(1))/6_*
	$$(ORFS_$(1)) route

# The finish runs the ECO on the routed layout (flow/eco.tcl) and then the final report
$$(RESULTS_$(1))/6_final.gds: $$(RESULTS_$(1))/5_route.odb flow/eco.tcl flow/final_post.tcl
	rm -f $$(RESULTS_$(1))/6_*
	$$(ORFS_$(1)) finish
	grep '^eco:' $$(LOGS_$(1))/6_1_fill.log

# Copy the pin shapes to the pin datatype, which the sign-off decks read
$$(FLOW_$(1))/roa_$(2).gds: $$(RESULTS_$(1))/6_final.gds flow/gds_pins.py
	klayout -zz -r flow/gds_pins.py -rd input=$$< -rd output=$$@ > $$(FLOW_$(1))/gds_pins.log 2>&1 \
	  || { tail $$(FLOW_$(1))/gds_pins.log; exit 1; }
	cat $$(FLOW_$(1))/gds_pins.log

cts-$(2): $$(RESULTS_$(1))/4_cts.odb
grt-$(2): $$(RESULTS_$(1))/5_1_grt.odb
route-$(2): $$(RESULTS_$(1))/5_route.odb
gds-$(2): $$(FLOW_$(1))/roa_$(2).gds

# Picture of the routed layout with its wires, in 16 colours
picture-$(2): $$(FLOW_$(1))/roa_$(2).gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(RESULTS_$(1))/6_final.def PICTURE_PNG=$$(FLOW_$(1))/route_$(2).png PICTURE_WIRES=1 \
	  openroad -gui -exit flow/picture.tcl > $$(FLOW_$(1))/picture.log 2>&1 || { tail $$(FLOW_$(1))/picture.log; exit 1; }
	convert $$(FLOW_$(1))/route_$(2).png -resize 50% -colors 16 runs/route_$(2).png

# Picture of bank 0, and its write and read port clock gates beside their macro pins
picture-bank-$(2): $$(FLOW_$(1))/roa_$(2).gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(RESULTS_$(1))/6_final.def PICTURE_PNG=$$(FLOW_$(1))/bank_$(2).png PICTURE_BANK=0 \
	  openroad -gui -exit flow/picture_bank.tcl > $$(FLOW_$(1))/picture_bank.log 2>&1 || { tail $$(FLOW_$(1))/picture_bank.log; exit 1; }
	grep '^picture:' $$(FLOW_$(1))/picture_bank.log
	convert \( $$(FLOW_$(1))/bank_$(2)_bank.png -resize x600 \) \( $$(FLOW_$(1))/bank_$(2)_clk0.png -resize x600 \) \
	  \( $$(FLOW_$(1))/bank_$(2)_clk1.png -resize x600 \) -bordercolor white -border 4 +append -colors 32 runs/bank_$(2).png

signoff-$(2): $$(FLOW_$(1))/roa_$(2).gds
	signoff run signoff/roa_$(2).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/roa_$(2)
endef
$(eval $(call LAYOUT_STAGES,A,a))
$(eval $(call LAYOUT_STAGES,B,b))

.PHONY: cts-a grt-a route-a gds-a picture-a picture-bank-a signoff-a cts-b grt-b route-b gds-b picture-b picture-bank-b signoff-b layout

# Both revisions to GDS
layout: gds-a gds-b
