# tsu_port clock tree settings
# Included by config.mk. The build stamps this file with the cts stage,
# so a change here reruns the flow from that stage on.

# Clock tree
# Timing is repaired after the tree in POST_CTS_TCL, once the SDC has been
# read again with the tree built.
export PRE_CTS_TCL = $(TSU_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(TSU_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSU_SDC_FILE = $(SDC_FILE)
