# tsu synthesis settings
# Included by config.mk. The build stamps this file with the synth stage,
# so a change here reruns the flow from that stage on.

# Synthesis
# The partition enters as its Liberty cell, so its RTL is left out. Read with
# its RTL, the instance would carry the default of TX_FIFO_DEPTH, which the
# Liberty cell has no parameter for.
include $(TSU_ROOT)/flow/rtl.mk
export VERILOG_FILES ?= $(addprefix $(TSU_ROOT)/rtl/,$(sort $(TSU_TOP_RTL)))
export SDC_FILE = $(TSU_ROOT)/constraints/tsu_func.sdc
export TSU_FLOW = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TSU_ROOT)/flow/tsu/canonicalize.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
