# tsu_port routing and final report settings
# Included by config.mk. The build stamps this file with the route stage,
# so a change here reruns the flow from that stage on.

# Routing and reports
export SKIP_REPORT_METRICS = 1
