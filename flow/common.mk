# Flow settings shared by both outlines

export DESIGN_NAME = roa
export PLATFORM = sky130hd

export SYNTH_NETLIST_FILES = $(ROA_NETLIST)
export SDC_FILE = $(ROA_SDC)

# SRAM views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(ROA_SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export ADDITIONAL_LIBS = $(ROA_SRAM_LIB)

# Extraction with the kit's rules for the slow corner, which sign-off also uses; the final report adds
# the fast corner's rules
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ROA_SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ROA_SRAM_LIB)

# Floorplan
include $(ROA_OUTLINE)
export FOOTPRINT_TCL = $(ROA_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(ROA_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ROA_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(ROA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(ROA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(ROA_ROOT)/flow/grid_check.tcl

# Signals stay on met1 to met4, below the chip grid on met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(ROA_ROOT)/flow/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(ROA_ROOT)/flow/place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(ROA_ROOT)/flow/place_post.tcl

# Clock tree, routing and finishing
include $(ROA_ROOT)/flow/layout.mk
