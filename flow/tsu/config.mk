# tsu flow settings

TSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

export DESIGN_NAME = tsu
export DESIGN_NICKNAME = tsu
export PLATFORM = asap7

# Hardened partition and memories
# The partition's views come from its own run and are copied to where ORFS
# looks for BLOCKS; the macro has only a typical view.
export BLOCKS = tsu_port
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Stage settings
include $(TSU_ROOT)/flow/tsu/synth.mk
include $(TSU_ROOT)/flow/tsu/place.mk
include $(TSU_ROOT)/flow/tsu/cts.mk
include $(TSU_ROOT)/flow/tsu/route.mk
