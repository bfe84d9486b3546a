# tsu repair corners, floorplan, placement and scan settings
# Included by config.mk. The build stamps this file with the place stage,
# so a change here reruns the flow from that stage on.

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB) $(ADDITIONAL_TYP_LIBS)
# Hold is repaired to 10 ps, as in the partition, where 20 ps stalled the
# repair on registers that were already clear.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
# The die is four columns of 78 um, each a partition and a 3.97 um channel,
# and half as tall. Above the partitions this leaves a north band of 91.8 um
# for the top's own cells, the eight macros and the clock root.
export DIE_AREA = 0 0 312.012 156.06
export CORE_AREA = 1.08 1.08 310.932 154.98
export TSU_SOUTH_CHANNEL = 4.32
export MACRO_PLACEMENT_TCL = $(TSU_ROOT)/flow/tsu/macros.tcl
export TSU_MACRO_INSET = 4.32
export TSU_MACRO_GAP = 12.96
export TSU_MACRO_TOP = 19.44
# Cut the rows 2 um around the partitions and macros as their halo. The
# channels between partitions then carry routing only.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(TSU_ROOT)/flow/common/scan_swap.tcl
export POST_TAPCELL_TCL = $(TSU_ROOT)/flow/tsu/clock_root.tcl
export PDN_TCL = $(TSU_ROOT)/flow/tsu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(TSU_ROOT)/flow/tsu/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(TSU_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TSU_ROOT)/flow/common/connect_supplies.tcl

# Scan chains by clock domain, in scan_in order
export TSU_SCAN_PLAN = core_clk:42

# Slew and load repair, from placement on
# Repair load to 80% of the Liberty limits. The slew target of 80% is set in
# the flow's constraints (set_max_transition 256), because repair_design's
# slew margin left drivers of partition inputs unrepaired.
export SLEW_MARGIN = 0
export CAP_MARGIN = 20
