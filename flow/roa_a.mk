# Outline revision A

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DIE_AREA = $(ROA_DIE_A)
export CORE_AREA = $(ROA_CORE_A)

# Scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROA_ROOT)/flow/scan_stitch.tcl
