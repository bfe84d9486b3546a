# tsu_port repair corners, floorplan, placement and scan settings
# Included by config.mk. The build stamps this file with the place stage,
# so a change here reruns the flow from that stage on.

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Hold is repaired to 10 ps. At 20 ps the repair stalled on input registers
# that were already 15 ps clear and went on adding buffers to 20% of the cells.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
# The core is sized for 62% utilization once routed, at the larger of the
# two netlists that synthesis has given for this partition from RTL a few
# lines apart: 14,320 cells (run r36) and 16,091 (run r38), whose routed
# netlist holds about 1,750 more AND2 and AOI21 cells and 1,724 fewer AOI22.
# Eight rows less placed the larger one at 61.4%, over the placed band.
# A wide, low outline keeps the top's die near 2:1.
export DIE_AREA = 0 0 74.034 59.94
export CORE_AREA = 1.08 1.08 72.954 58.86
export POST_FLOORPLAN_TCL = $(TSU_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TSU_ROOT)/flow/tsu_port/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Place the pins from the fixed list, so that the abstract stays the one the
# top is floorplanned and routed with. TSU_FREE_PINS=1 places them again under
# pins.tcl's constraints.
ifeq ($(TSU_FREE_PINS),1)
export PRE_IO_PLACEMENT_TCL = $(TSU_ROOT)/flow/tsu_port/pins.tcl
else
export FOOTPRINT_TCL = $(TSU_ROOT)/flow/tsu_port/pin_positions.tcl
endif
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TSU_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TSU_ROOT)/flow/common/connect_supplies.tcl

# Scan chains by clock domain, in scan_in order
# Eight chains cannot hold 3,466 scan flops at 400 each. This split keeps the
# longest chain at 460 flops (tx_clk).
export TSU_SCAN_PLAN = core_clk:7 rx_clk:1 tx_clk:2

# Slew and load repair, from placement on
# Repair slew and load to 80% of the Liberty limits. With no margin a few
# high-fanout nets stayed 3% over the fast corner's slew limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
