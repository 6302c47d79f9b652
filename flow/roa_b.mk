# Outline revision B

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DIE_AREA = $(ROA_DIE_B)
export CORE_AREA = $(ROA_CORE_B)

