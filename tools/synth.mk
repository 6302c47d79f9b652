# Synthesis and equivalence rules

# The RTL's default depth, unless make is given another
DESKEW_DEPTH ?= $(shell sed -n 's/.*parameter int DESKEW_DEPTH *= *\([0-9]*\).*/\1/p' rtl/roa.sv)
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/roa_func.sdc
EQCHECK_DIR ?= build/eqcheck
EQCHECK_NAME ?= placed
EQCHECK_BUDGET ?= 1800

# Sources as design.json lists them
SYNTH_DESIGN_JSON ?= design.json
SYNTH_FILES ?= $(if $(wildcard $(SYNTH_DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN_JSON)"))["files"]))'))
SYNTH_INCLUDES ?= $(if $(wildcard $(SYNTH_DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN_JSON)")).get("inc") or []))'))

SYNTH_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: synth eqcheck-synth eqcheck synth-depth equivalence-placed

synth: $(SYNTH_DIR)/roa.v

# Record the depth, so that a new value synthesizes again
$(SYNTH_DIR)/depth.txt: synth-depth
	@mkdir -p $(@D)
	@echo $(DESKEW_DEPTH) | cmp -s - $@ || echo $(DESKEW_DEPTH) > $@

$(SYNTH_DIR)/roa.v: $(SYNTH_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/depth.txt
	@test -n "$(SYNTH_FILES)" || { echo "synth: no RTL files in design.json"; exit 1; }
	@echo "synth: DESKEW_DEPTH=$(DESKEW_DEPTH), log in $(SYNTH_DIR)/synth.log"
	rm -f $@ $(SYNTH_DIR)/run.json
	TMPDIR=/tmp gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl -out $(SYNTH_DIR) \
	    -depth $(DESKEW_DEPTH) -threads $(SYNTH_THREADS) -sdc $(SYNTH_SDC) \
	    $(addprefix -include ,$(SYNTH_INCLUDES)) -- $(SYNTH_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Warning|FLOW-04" $(SYNTH_DIR)/synth.log; echo "synth: failed"; exit 1; }
	@grep -E "FLOW-040|Warning" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/roa_counts.rpt

# Prove NETLIST against a fresh reference of the RTL in a real folder, never through the build link
# $(1): job name, $(2): netlist, $(3): words for a netlist with scan stitched
define run_eqcheck
	@echo "eqcheck: $(2) against the RTL in $(EQCHECK_DIR)/$(1)"
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	cd $$(realpath $(EQCHECK_DIR)/$(1)) && gatesyn ref --top roa --lib $(SYNTH_SLOW_LIB) --lib $(SYNTH_SRAM_LIB) \
	    -G DESKEW_DEPTH=$(DESKEW_DEPTH) --threads $(SYNTH_THREADS) $(if $(3),--remove-port scan_out) \
	    $(addprefix -I ,$(abspath $(SYNTH_INCLUDES))) -o in/ref.v --findings in/ref.findings $(abspath $(SYNTH_FILES))
	tclsh tools/eqcheck/prepare.tcl -dir $$(realpath $(EQCHECK_DIR)/$(1)) -netlist $(2) -stages $(SYNTH_DIR)/stages \
	    -lib $(SYNTH_SLOW_LIB) -lib $(SYNTH_SRAM_LIB) $(if $(3),-remove scan_out -constant scan_en=0 -layout) \
	    -threads $(SYNTH_THREADS) -budget $(EQCHECK_BUDGET)
	cd $$(realpath $(EQCHECK_DIR)/$(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E "Verdict|rror" eqcheck.out; echo "eqcheck: exit $$status"; exit $$status
endef

eqcheck-synth: $(SYNTH_DIR)/roa.v
	$(call run_eqcheck,synth,$(SYNTH_DIR)/roa.v,)

eqcheck: $(SYNTH_DIR)/roa.v
	@test -n "$(NETLIST)" || { echo "eqcheck: give NETLIST=FILE"; exit 1; }
	$(call run_eqcheck,$(EQCHECK_NAME),$(NETLIST),scan)

synth-depth:

# Prove the stitched netlist of the placement flow equal to the RTL
equivalence-placed: $(SCAN_NETLIST)
	$(call run_eqcheck,placed,$(SCAN_NETLIST),scan)
