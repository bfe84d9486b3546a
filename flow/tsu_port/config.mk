# tsu_port flow settings

TSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = tsu_port
export DESIGN_NICKNAME = tsu_port
export PLATFORM = asap7

# Views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Stage settings
include $(TSU_ROOT)/flow/tsu_port/synth.mk
include $(TSU_ROOT)/flow/tsu_port/place.mk
include $(TSU_ROOT)/flow/tsu_port/cts.mk
include $(TSU_ROOT)/flow/tsu_port/route.mk
