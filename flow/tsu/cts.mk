# tsu clock tree settings
# Included by config.mk. The build stamps this file with the cts stage,
# so a change here reruns the flow from that stage on.

# Clock tree
# The core_clk trunk, its taps and the partition drops are drawn by
# clock_tree.tcl, and the tree builder adds only the leaf trees below the taps
# it lists in CTS_ARGS. The post-tree step hangs the macros on the register
# tree, balances the taps and drops, and then repairs timing with the SDC read
# again with the tree built.
export PRE_CTS_TCL = $(TSU_ROOT)/flow/tsu/clock_tree.tcl
export POST_CTS_TCL = $(TSU_ROOT)/flow/tsu/cts_post.tcl
# The builder's dummy loads are left out. In rel1.0 they were 1,701 cells and
# 146.7 um2 of the top's area (r21). The post-tree step reports the skew under
# each tap, which they would narrow.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TSU_SDC_FILE = $(SDC_FILE)

# Bound setup repair, and stop hold repair when a round of five passes
# gains nothing (flow/common/repair_limit.tcl). Unbounded, the top's hold
# repair once stalled on endpoints that setup keeps it from mending.
export TSU_REPAIR_ITERATIONS = 4000
export TSU_HOLD_ROUND_PASSES = 5
