# tsu_port synthesis settings
# Included by config.mk. The build stamps this file with the synth stage,
# so a change here reruns the flow from that stage on.

# Synthesis
include $(TSU_ROOT)/flow/rtl.mk
export VERILOG_FILES ?= $(addprefix $(TSU_ROOT)/rtl/,$(sort $(TSU_PORT_RTL)))
export SDC_FILE = $(TSU_ROOT)/constraints/tsu_port_func.sdc
export TSU_FLOW = 1
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(TSU_ROOT)/flow/common/sync_list.tcl
