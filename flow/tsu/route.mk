# tsu routing and final report settings
# Included by config.mk. The build stamps this file with the route stage,
# so a change here reruns the flow from that stage on.

# Global route
# Timing repair after global routing takes the bounds and the delay cells of
# flow/common/repair_limit.tcl, as after the tree, and the layers are
# adjusted in grt_pre.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(TSU_ROOT)/flow/tsu/grt_pre.tcl

# Routing and reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TSU_ROOT)/flow/tsu/final_pre.tcl
