# Trakai-TSU build

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK := $(ROOT)/build/flow
STAMPS := build/stamps

# Threads per stage
# Placement and repair depend on the thread count, so each stage keeps its own
# fixed count and runs repeat exactly.
PLACE_CORES := 4
ROUTE_CORES := 8
TOP_CORES := 8
# The top's detailed route runs after the partition's sign-off, on twelve threads.
TOP_ROUTE_CORES := 12
NUM_CORES := $(PLACE_CORES)

# Flops map to DFFHQN, which has a scan twin, and never to DFFHQx4. SLVT is
# kept out of synthesis and left to repair after it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# ORFS runs its stages one at a time: under `make -j` its goals (clean_synth
# and synth, do-floorplan and do-place) would otherwise run side by side.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK)
PORT_FLOW = $(ORFS) NUM_CORES=$(PLACE_CORES) DESIGN_CONFIG=$(ROOT)/flow/tsu_port/config.mk
PORT_ROUTE_FLOW = $(ORFS) NUM_CORES=$(ROUTE_CORES) DESIGN_CONFIG=$(ROOT)/flow/tsu_port/config.mk
TOP_FLOW = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(ROOT)/flow/tsu/config.mk
TOP_ROUTE_FLOW = $(ORFS) NUM_CORES=$(TOP_ROUTE_CORES) DESIGN_CONFIG=$(ROOT)/flow/tsu/config.mk
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

PORT_RESULTS := $(WORK)/results/asap7/tsu_port/base
PORT_LOGS := $(WORK)/logs/asap7/tsu_port/base
TOP_RESULTS := $(WORK)/results/asap7/tsu/base
PORT_VIEWS := build/tsu_port/views
BLOCK_VIEWS := $(WORK)/results/asap7/tsu_tsu_port/base

include flow/rtl.mk
PORT_RTL := $(addprefix rtl/,$(TSU_PORT_RTL))
TOP_RTL := $(addprefix rtl/,$(TSU_TOP_RTL))

# Inputs of each stage
# Each level's settings are split by stage (flow/LEVEL/*.mk), and each stage
# is stamped with its own settings and hook scripts, so a change reruns the
# flow from the first stage that reads it: a routing setting redoes routing,
# not synthesis.
PORT_SYNTH_IN := $(PORT_RTL) flow/rtl.mk flow/tsu_port/config.mk flow/tsu_port/synth.mk \
	constraints/tsu_port_func.sdc flow/common/sync_list.tcl
PORT_PLACE_IN := flow/tsu_port/place.mk flow/tsu_port/pins.tcl flow/tsu_port/pin_positions.tcl \
	flow/tsu_port/pdn.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
PORT_CTS_IN := flow/tsu_port/cts.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/repair_limit.tcl
PORT_ROUTE_IN := flow/tsu_port/route.mk
ECO_IN := flow/common/eco.tcl flow/common/repair_limit.tcl flow/common/vt_swap.tcl
TOP_SYNTH_IN := $(TOP_RTL) flow/rtl.mk flow/tsu/config.mk flow/tsu/synth.mk \
	constraints/tsu_func.sdc flow/tsu/canonicalize.tcl
TOP_PLACE_IN := flow/tsu/place.mk flow/tsu/macros.tcl flow/tsu/clock_root.tcl flow/tsu/pins.tcl flow/tsu/pdn.tcl \
	flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
TOP_CTS_IN := flow/tsu/cts.mk flow/tsu/clock_tree.tcl flow/tsu/cts_post.tcl flow/common/cts_post.tcl \
	flow/common/repair_limit.tcl
TOP_ROUTE_IN := flow/tsu/route.mk flow/tsu/grt_pre.tcl flow/tsu/tap_trim.tcl flow/common/repair_limit.tcl flow/tsu/final_pre.tcl

# Stamps by content
# A stamp is rewritten only when the checksum of its inputs changes, so a
# fresh checkout over a kept build/ folder redoes only the stages whose inputs
# differ. The thread count is part of the checksum.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(sort $(2)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/port_synth: FORCE
	$(call stamp,$(PLACE_CORES),$(PORT_SYNTH_IN))

$(STAMPS)/port_place: FORCE
	$(call stamp,$(PLACE_CORES),$(PORT_PLACE_IN))

$(STAMPS)/port_cts: FORCE
	$(call stamp,$(ROUTE_CORES),$(PORT_CTS_IN))

$(STAMPS)/port_grt: FORCE
	$(call stamp,$(ROUTE_CORES),$(PORT_ROUTE_IN))

$(STAMPS)/port_route: FORCE
	$(call stamp,$(ROUTE_CORES),$(PORT_ROUTE_IN))

$(STAMPS)/port_eco: FORCE
	$(call stamp,$(ROUTE_CORES),$(ECO_IN))

$(STAMPS)/port_views: FORCE
	$(call stamp,$(VIEW_SOURCE),flow/common/write_views.tcl constraints/tsu_port_func.sdc)

$(STAMPS)/top_synth: FORCE
	$(call stamp,$(TOP_CORES),$(TOP_SYNTH_IN))

$(STAMPS)/top_place: FORCE
	$(call stamp,$(TOP_CORES),$(TOP_PLACE_IN))

$(STAMPS)/top_cts: FORCE
	$(call stamp,$(TOP_CORES),$(TOP_CTS_IN))

$(STAMPS)/top_grt: FORCE
	$(call stamp,$(TOP_CORES),$(TOP_ROUTE_IN))

$(STAMPS)/top_route: FORCE
	$(call stamp,$(TOP_ROUTE_CORES),$(TOP_ROUTE_IN))

$(STAMPS)/top_eco: FORCE
	$(call stamp,$(TOP_CORES),$(ECO_IN))

.PHONY: help synth-tsu_port place-tsu_port route-tsu_port views-tsu_port synth-tsu place-tsu route-tsu handoff ci-place check-pins check-pins-fails \
	check-floorplan check-floorplan-fails report-place images scan-shift scan-shift-fails grid-trial clean-flow

# help: list the targets
help:
	@grep -E '^# [a-z_-]+:' $(lastword $(MAKEFILE_LIST)) | sed 's/^# //'

# synth-tsu_port: synthesize the partition (build/tsu_port/synth.v)
synth-tsu_port: build/tsu_port/synth.v

# ORFS redoes synthesis only when the RTL is newer than its result, not when a
# hook or setting changes, so the stamp clears its result first.
build/tsu_port/synth.v: $(STAMPS)/port_synth
	$(PORT_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth synth
	mkdir -p $(@D)
	cp $(PORT_RESULTS)/1_2_yosys.v $@

# place-tsu_port: floorplan, scan and place the partition (build/tsu_port/placed.odb)
place-tsu_port: build/tsu_port/placed.odb

build/tsu_port/placed.odb: build/tsu_port/synth.v $(STAMPS)/port_place
	$(PORT_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-floorplan do-place
	cp $(PORT_RESULTS)/3_place.odb $@

# ECO variants of each level
PORT_ECO_RESULTS := $(WORK)/results/asap7/tsu_port/eco
TOP_ECO_RESULTS := $(WORK)/results/asap7/tsu/eco

# ECO stage of one level: the flow command, the level and its ECO results
define eco_stage
	$(1) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco TSU_ECO_ODB=$(ROOT)/build/$(2)/routed.odb \
		TSU_ECO_SPEF=$(ROOT)/build/$(2)/routed.spef RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco run
	if [ -f $(3)/eco_clean ]; then \
		for ext in gds spef v odb; do cmp -s build/$(2)/routed.$$ext build/$(2)/final.$$ext || \
			cp build/$(2)/routed.$$ext build/$(2)/final.$$ext; done; \
	else \
		$(1) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco do-6_report do-gds && \
		cp $(3)/6_1_fill.sdc $(3)/6_final.sdc && \
		for ext in gds spef v odb; do cp $(3)/6_final.$$ext build/$(2)/final.$$ext; done; \
	fi
	touch build/$(2)/eco.done
endef

# route-tsu_port: build the partition's clock trees, route it, write its GDS and run its ECO stage (build/tsu_port/final.odb, final.gds)
route-tsu_port: build/tsu_port/final.odb

# Each stage restarts from the database that the stage before it saved in the
# flow's results folder, and copies its own to build/LEVEL/STAGE.odb.
build/tsu_port/cts.odb: build/tsu_port/placed.odb $(STAMPS)/port_cts
	$(PORT_ROUTE_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-cts
	cp $(PORT_RESULTS)/4_cts.odb $@

build/tsu_port/grt.odb: build/tsu_port/cts.odb $(STAMPS)/port_grt
	$(PORT_ROUTE_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-grt
	cp $(PORT_RESULTS)/5_1_grt.odb $@

build/tsu_port/routed.odb: build/tsu_port/grt.odb $(STAMPS)/port_route
	$(PORT_ROUTE_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	for ext in gds spef v; do cp $(PORT_RESULTS)/6_final.$$ext build/tsu_port/routed.$$ext; done
	cp $(PORT_RESULTS)/6_final.odb $@

# The ECO stage repairs what the routed database still misses, by
# flow/common/eco.tcl; when nothing misses, the routed database is the final one.
# The stage's own marker is eco.done. The final files are rewritten only when
# their content changes, so an ECO stage that is run again and changes nothing
# does not send the levels after it round again.
build/tsu_port/final.odb: build/tsu_port/eco.done ;

build/tsu_port/eco.done: build/tsu_port/routed.odb $(STAMPS)/port_eco
	$(call eco_stage,$(PORT_ROUTE_FLOW),tsu_port,$(PORT_ECO_RESULTS))

# views-tsu_port: write the partition's abstract, one corner per session (build/tsu_port/views)
views-tsu_port: $(PORT_VIEWS)/tsu_port.lef

# The views come from the routed partition with its extracted parasitics.
# VIEW_SOURCE=placed writes them from the placed partition instead, which is
# enough to synthesize the top and serves CI.
VIEW_SOURCE ?= final
VIEW_ODB := build/tsu_port/$(VIEW_SOURCE).odb
VIEW_SPEF := $(if $(filter final,$(VIEW_SOURCE)),$(ROOT)/build/tsu_port/final.spef)

$(PORT_VIEWS)/tsu_port.lef: $(VIEW_ODB) $(STAMPS)/port_views
	for corner in slow fast typical; do \
		$(PORT_FLOW) CORNERS=$$corner TSU_ODB=$(ROOT)/$(VIEW_ODB) TSU_SPEF=$(VIEW_SPEF) TSU_VIEWS=$(ROOT)/$(PORT_VIEWS) \
			RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	mkdir -p $(BLOCK_VIEWS)
	cp $(PORT_VIEWS)/tsu_port.lef $(BLOCK_VIEWS)/tsu_port.lef
	cp $(PORT_VIEWS)/tsu_port_slow.lib $(BLOCK_VIEWS)/tsu_port_slow.lib
	cp $(PORT_VIEWS)/tsu_port_fast.lib $(BLOCK_VIEWS)/tsu_port_fast.lib
	cp $(PORT_VIEWS)/tsu_port_typical.lib $(BLOCK_VIEWS)/tsu_port_typ.lib
	if [ -f build/tsu_port/final.gds ]; then cp build/tsu_port/final.gds $(BLOCK_VIEWS)/6_final.gds; fi

# synth-tsu: synthesize the top against the partition's views (build/tsu/synth.v)
synth-tsu: build/tsu/synth.v

build/tsu/synth.v: $(STAMPS)/top_synth $(PORT_VIEWS)/tsu_port.lef
	$(TOP_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth synth
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# place-tsu: floorplan, scan and place the top (build/tsu/placed.odb)
place-tsu: build/tsu/placed.odb

build/tsu/placed.odb: build/tsu/synth.v $(STAMPS)/top_place
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# route-tsu: build the top's clock trees, route it, write its GDS and run its ECO stage (build/tsu/final.odb, final.gds)
route-tsu: build/tsu/final.odb

build/tsu/cts.odb: build/tsu/placed.odb $(STAMPS)/top_cts $(PORT_VIEWS)/tsu_port.lef
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

build/tsu/grt.odb: build/tsu/cts.odb $(STAMPS)/top_grt
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@

build/tsu/routed.odb: build/tsu/grt.odb $(STAMPS)/top_route
	$(TOP_ROUTE_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	for ext in gds spef v; do cp $(TOP_RESULTS)/6_final.$$ext build/tsu/routed.$$ext; done
	cp $(TOP_RESULTS)/6_final.odb $@

# The ECO variant sees the partition's views as the base variant does.
build/tsu/final.odb: build/tsu/eco.done ;

build/tsu/eco.done: build/tsu/routed.odb $(STAMPS)/top_eco
	mkdir -p $(WORK)/results/asap7/tsu_tsu_port/eco
	cp $(BLOCK_VIEWS)/* $(WORK)/results/asap7/tsu_tsu_port/eco/
	$(call eco_stage,$(TOP_FLOW),tsu,$(TOP_ECO_RESULTS))

# Hand-off set
include flow/handoff.mk

# ci-place: place the partition globally (build/tsu_port/placed_gp.odb), failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
CI_FLOW = $(PORT_FLOW) FLOW_VARIANT=ci
CI_RESULTS := $(WORK)/results/asap7/tsu_port/ci
CI_LOGS := $(WORK)/logs/asap7/tsu_port/ci

ci-place:
	$(CI_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(CI_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p build/tsu_port
	cp $(CI_RESULTS)/3_3_place_gp.odb build/tsu_port/placed_gp.odb
	if grep -E 'not found' $(CI_LOGS)/1_synth.log; then echo "ci-place: the flow's constraints name a missing object"; exit 1; fi
	for mode in func shift; do \
		log=$(CI_LOGS)/ci_$$mode.log; \
		rm -f $$log; \
		$(CI_FLOW) CORNERS=slow TSU_ODB=$(CI_RESULTS)/3_3_place_gp.odb \
			TSU_SDC=$(ROOT)/constraints/tsu_port_$$mode.sdc \
			RUN_SCRIPT=$(ROOT)/flow/common/check_ci.tcl RUN_LOG_NAME_STEM=ci_$$mode run > /dev/null 2>&1; \
		grep -E '^CHECK ' $$log; \
		if grep -E 'not found|^CHECK .* FAIL|ERROR' $$log; then echo "ci-place: $$mode failed"; exit 1; fi; \
		if [ "$$(grep -c -E '^CHECK .* PASS' $$log)" != 3 ]; then echo "ci-place: a $$mode check did not run"; exit 1; fi; \
	done
	@echo "ci-place: PASS"

# check-pins: hold the partition's pins to the fixed list (PINS_ODB, the routed partition by default)
PINS_ODB ?= build/tsu_port/final.odb

check-pins:
	TSU_ODB=$(PINS_ODB) TSU_PIN_LIST=flow/tsu_port/pin_positions.tcl $(OPENROAD) scripts/check_pins.tcl

# check-pins-fails: show that the check fails on a list with one pin moved by one track
check-pins-fails:
	mkdir -p $(WORK)/bad
	sed '0,/-location {\([0-9.]*\) 0.042}/s//-location {9.999 0.042}/' flow/tsu_port/pin_positions.tcl > $(WORK)/bad/pin_positions.tcl
	if TSU_ODB=$(PINS_ODB) TSU_PIN_LIST=$(WORK)/bad/pin_positions.tcl \
		$(OPENROAD) scripts/check_pins.tcl > $(WORK)/bad/check_pins.log 2>&1; then \
		echo "check-pins-fails: the check passed on a moved pin"; exit 1; \
	fi
	grep -E '^CHECK pins FAIL' $(WORK)/bad/check_pins.log
	@echo "check-pins-fails: PASS (the check failed as it should)"

# check-floorplan: hold both placed levels and their settings to the floorplan and scan targets
check-floorplan:
	TSU_LEVEL=tsu_port TSU_ODB=$(PORT_RESULTS)/3_place.odb TSU_SETTINGS=flow/tsu_port/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl
	TSU_LEVEL=tsu TSU_ODB=$(TOP_RESULTS)/3_place.odb TSU_SETTINGS=flow/tsu/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl

# check-floorplan-fails: show that the check fails on partition settings with the wrong top layer
check-floorplan-fails:
	mkdir -p $(WORK)/bad
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/tsu_port/place.mk > $(WORK)/bad/place.mk
	sed 's|^include $$(TSU_ROOT)/flow/tsu_port/place.mk|include $$(TSU_ROOT)/build/flow/bad/place.mk|' flow/tsu_port/config.mk > $(WORK)/bad/config.mk
	if TSU_LEVEL=tsu_port TSU_ODB=$(PORT_RESULTS)/3_place.odb TSU_SETTINGS=$(WORK)/bad/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/bad/check.log 2>&1; then \
		echo "check-floorplan-fails: the check passed on bad settings"; exit 1; \
	fi
	grep -E '^CHECK settings/max_routing_layer FAIL' $(WORK)/bad/check.log
	@echo "check-floorplan-fails: the check failed on the wrong layer, as expected"

# report-place: placed timing per clock at SS in func, with cell counts and the worst paths
report-place:
	$(PORT_FLOW) CORNERS=slow TSU_ODB=$(PORT_RESULTS)/3_place.odb TSU_SDC=$(ROOT)/constraints/tsu_port_func.sdc \
		RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	$(TOP_FLOW) CORNERS=slow TSU_ODB=$(TOP_RESULTS)/3_place.odb TSU_SDC=$(ROOT)/constraints/tsu_func.sdc \
		RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place run

# images: save a layout picture of each placed level (build/flow/*_placed.png)
images:
	QT_QPA_PLATFORM=offscreen TSU_ODB=$(PORT_RESULTS)/3_place.odb TSU_IMAGE=$(WORK)/tsu_port_placed.png \
		openroad -no_init -gui -exit flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen TSU_ODB=$(TOP_RESULTS)/3_place.odb TSU_IMAGE=$(WORK)/tsu_placed.png \
		openroad -no_init -gui -exit flow/common/save_image.tcl

# scan-shift: shift every scan chain of the final partition, then of the final top through its partitions (SCAN_STAGE=placed for the placed databases)
SCAN_STAGE ?= final
scan-shift:
	python3 scripts/scan_shift.py build/tsu_port/$(SCAN_STAGE).odb $(PORT_RESULTS)/3_scan_chains.txt \
		--work build/scanshift/tsu_port
	python3 scripts/scan_shift.py build/tsu/$(SCAN_STAGE).odb $(TOP_RESULTS)/3_scan_chains.txt \
		--partition build/tsu_port/$(SCAN_STAGE).odb $(PORT_RESULTS)/3_scan_chains.txt --work build/scanshift/tsu

# scan-shift-fails: show that the scan shift check fails on a partition netlist with chain 3 cut
scan-shift-fails:
	scripts/scan_shift_fails.sh $(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/3_scan_chains.txt

# Own checks
# The figures that the sign-off command does not measure. Each check prints
# CHECK lines and exits non-zero on any failure. Each -fails twin passes only
# when its check fails on a bad input.
CHECK_LOGS := build/checks
CHECK_TCL = openroad -no_init -exit -threads 2
CHECK_STA = sta -no_init -exit -threads 2
export FLOW_HOME

.PHONY: clock-report clock-report-fails flat-timing flat-timing-fails utilization utilization-fails \
	channel-widths channel-widths-fails slvt-share slvt-share-fails xcheck xcheck-fails own-checks

# own-checks: every own check of the final databases and its failure demonstration
own-checks: clock-report clock-report-fails flat-timing flat-timing-fails utilization utilization-fails \
	channel-widths channel-widths-fails slvt-share slvt-share-fails scan-shift scan-shift-fails xcheck xcheck-fails

# xcheck: simulate reset with every register unknown and check that no control output stays unknown
xcheck:
	scripts/xcheck.sh

# xcheck-fails: show that the reset check fails on a design with one reset removed
xcheck-fails:
	scripts/xcheck_fails.sh

# clock-report: insertion, skew and port register spread of both final levels at SS and FF, and gate-enable slack in func and shift
clock-report:
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			TSU_LEVEL=tsu_port TSU_MODE=$$mode TSU_CORNER=$$corner TSU_ODB=build/tsu_port/final.odb \
				TSU_SPEF=build/tsu_port/final.spef $(CHECK_TCL) scripts/clock_report.tcl || status=1; \
			TSU_LEVEL=tsu TSU_MODE=$$mode TSU_CORNER=$$corner TSU_ODB=build/tsu/final.odb TSU_SPEF=build/tsu/final.spef \
				TSU_VIEWS=$(PORT_VIEWS) $(CHECK_TCL) scripts/clock_report.tcl || status=1; \
		done; \
	done; \
	exit $$status

# clock-report-fails: show that the clock report refuses the placed partition, whose clocks have no tree
clock-report-fails:
	mkdir -p $(CHECK_LOGS)
	if TSU_LEVEL=tsu_port TSU_CORNER=slow TSU_ODB=build/tsu_port/placed.odb \
		$(CHECK_TCL) scripts/clock_report.tcl > $(CHECK_LOGS)/clock_report_fails.log 2>&1; then \
		echo "clock-report-fails: the report passed clocks without a tree"; exit 1; \
	fi
	grep -E '^CHECK slow/core_clk/insertion FAIL no clock tree' $(CHECK_LOGS)/clock_report_fails.log
	@echo "clock-report-fails: the report refused the ideal clocks, as expected"

# flat-timing: setup and hold per clock across the hierarchy, func and shift at SS and FF
flat-timing:
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			TSU_MODE=$$mode TSU_CORNER=$$corner \
			TSU_TOP_NETLIST=build/tsu/final.v TSU_TOP_SPEF=build/tsu/final.spef \
			TSU_PORT_NETLIST=build/tsu_port/final.v TSU_PORT_SPEF=build/tsu_port/final.spef \
				$(CHECK_STA) scripts/flat_timing.tcl || status=1; \
		done; \
	done; \
	exit $$status

# flat-timing-fails: show that flat timing fails when core_clk is shortened to 250 ps
flat-timing-fails:
	mkdir -p $(CHECK_LOGS)
	sed 's/-name core_clk -period 1000/-name core_clk -period 250/' constraints/tsu_func.sdc > $(CHECK_LOGS)/tsu_func_short.sdc
	if TSU_MODE=func TSU_CORNER=slow TSU_SDC=$(CHECK_LOGS)/tsu_func_short.sdc \
		TSU_TOP_NETLIST=build/tsu/final.v TSU_TOP_SPEF=build/tsu/final.spef \
		TSU_PORT_NETLIST=build/tsu_port/final.v TSU_PORT_SPEF=build/tsu_port/final.spef \
		$(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_LOGS)/flat_timing_fails.log 2>&1; then \
		echo "flat-timing-fails: flat timing passed a 250 ps core_clk"; exit 1; \
	fi
	grep -E '^CHECK func/slow/setup/core_clk FAIL' $(CHECK_LOGS)/flat_timing_fails.log
	@echo "flat-timing-fails: flat timing failed on the short period, as expected"

# utilization: cell area of the routed partition over its core, 62% or more
utilization:
	TSU_ODB=build/tsu_port/final.odb $(CHECK_TCL) scripts/utilization.tcl

# utilization-fails: show that the check fails on the placed partition, which lies below the routed target
utilization-fails:
	mkdir -p $(CHECK_LOGS)
	if TSU_ODB=build/tsu_port/placed.odb $(CHECK_TCL) scripts/utilization.tcl > $(CHECK_LOGS)/utilization_fails.log 2>&1; then \
		echo "utilization-fails: the check passed the placed partition"; exit 1; \
	fi
	grep -E '^CHECK partition_utilization FAIL' $(CHECK_LOGS)/utilization_fails.log
	@echo "utilization-fails: the check failed below 62%, as expected"

# channel-widths: gaps beside and under the partitions and between the macros and the die edge, 10 um at most
channel-widths:
	TSU_ODB=build/tsu/final.odb $(CHECK_TCL) scripts/channel_widths.tcl

# channel-widths-fails: show that the check fails with a stricter limit of 3 um
channel-widths-fails:
	mkdir -p $(CHECK_LOGS)
	if TSU_CHANNEL_LIMIT=3 TSU_ODB=build/tsu/placed.odb \
		$(CHECK_TCL) scripts/channel_widths.tcl > $(CHECK_LOGS)/channel_widths_fails.log 2>&1; then \
		echo "channel-widths-fails: the check passed 4 um channels against 3 um"; exit 1; \
	fi
	grep -E '^CHECK channel/port1-port2 FAIL' $(CHECK_LOGS)/channel_widths_fails.log
	@echo "channel-widths-fails: the check failed on the stricter limit, as expected"

# slvt-share: SLVT cells of each routed level by count, 32% at most
slvt-share:
	status=0; \
	TSU_ODB=build/tsu_port/final.odb $(CHECK_TCL) scripts/slvt_share.tcl || status=1; \
	TSU_ODB=build/tsu/final.odb $(CHECK_TCL) scripts/slvt_share.tcl || status=1; \
	exit $$status

# slvt-share-fails: show that the check fails on the routed top with a limit of 0%
# The placed top has no SLVT cell to fail on, since synthesis leaves SLVT out
# and only repair after the tree uses it.
slvt-share-fails:
	mkdir -p $(CHECK_LOGS)
	if TSU_SLVT_LIMIT=0 TSU_ODB=build/tsu/final.odb \
		$(CHECK_TCL) scripts/slvt_share.tcl > $(CHECK_LOGS)/slvt_share_fails.log 2>&1; then \
		echo "slvt-share-fails: the check passed SLVT cells against 0%"; exit 1; \
	fi
	grep -E '^CHECK tsu/slvt_share FAIL' $(CHECK_LOGS)/slvt_share_fails.log
	@echo "slvt-share-fails: the check failed on the stricter limit, as expected"

# signoff: build both levels to GDS from this checkout, ECO stages included, sign each off and run the own checks (RELEASE=1 applies the release bars)
# The partition's sign-off runs beside the top's build, which uses eight
# threads. The top's sign-off reads the partition's report, so it comes after
# it, beside the own checks.
PORT_SIGNOFF_CORES := 6
TOP_SIGNOFF_CORES := 12
SIGNOFF_LOGS := build/logs
# A release run compares its figures with runs/signoff.csv, which an earlier
# whole run of the same design wrote with --record: sign-off takes no
# --record with --release.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff signoff-tsu_port signoff-tsu own-checks-logged

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@date +%s > $(SIGNOFF_LOGS)/signoff_start
	@echo "signoff: started $$(date -u '+%F %T') UTC at commit $$(git rev-parse --short HEAD)"
	$(MAKE) -j 2 signoff-tsu_port build/tsu/final.odb
	$(MAKE) -j 2 signoff-tsu own-checks-logged
	@echo "signoff: finished $$(date -u '+%F %T') UTC, wall time $$(( ($$(date +%s) - $$(cat $(SIGNOFF_LOGS)/signoff_start)) / 60 )) minutes"

# own-checks-logged: the own checks of both final levels, logged to build/logs/own_checks.log, failing if any check fails
# They read only the final databases, so they run beside the top's sign-off.
# The checks run under a job count of their own: under the caller's jobserver
# they took both of its slots, and the top's sign-off waited for them.
OWN_CHECK_JOBS := 2
own-checks-logged:
	@mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/own_checks.status
	{ $(MAKE) -j $(OWN_CHECK_JOBS) -k own-checks 2>&1; echo $$? > $(SIGNOFF_LOGS)/own_checks.status; } | tee $(SIGNOFF_LOGS)/own_checks.log
	@test "$$(cat $(SIGNOFF_LOGS)/own_checks.status)" = 0 || \
		{ echo "signoff: an own check failed (see $(SIGNOFF_LOGS)/own_checks.log)"; exit 1; }

# signoff-tsu_port: the whole sign-off of the final partition
signoff-tsu_port: build/tsu_port/final.odb $(PORT_VIEWS)/tsu_port.lef
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/tsu_port.toml -j $(PORT_SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff_tsu_port.log 2>&1; \
		status=$$?; tail -n 30 $(SIGNOFF_LOGS)/signoff_tsu_port.log; exit $$status

# signoff-tsu: the whole sign-off of the final top, after the partition's
signoff-tsu: build/tsu/final.odb
	@mkdir -p $(SIGNOFF_LOGS)
	test -f build/signoff/tsu_port/report.json
	signoff run signoff/tsu.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff_tsu.log 2>&1; \
		status=$$?; tail -n 30 $(SIGNOFF_LOGS)/signoff_tsu.log; exit $$status

# grid-trial: draw the top's grid again on a saved database and print its stacks and drop (TRIAL_STAGE=3_place or 6_final, TRIAL_PDN, TRIAL_NAME)
TRIAL_STAGE ?= 6_final
TRIAL_PDN ?= $(ROOT)/flow/tsu/pdn.tcl
TRIAL_NAME ?= grid_trial
grid-trial:
	$(ORFS) NUM_CORES=2 DESIGN_CONFIG=$(ROOT)/flow/tsu/config.mk CORNERS=slow TSU_TRIAL_STAGE=$(TRIAL_STAGE) \
		TSU_PDN=$(TRIAL_PDN) TSU_TRIAL_NAME=$(TRIAL_NAME) RUN_SCRIPT=$(ROOT)/scripts/grid_trial.tcl \
		RUN_LOG_NAME_STEM=$(TRIAL_NAME) run

# clean-flow: remove every flow result of both levels
clean-flow:
	rm -rf $(WORK) build/tsu_port build/tsu

# TX FIFO depth check
# The top builds its partitions at TX_FIFO_DEPTH 12 alone, so this check runs
# tsu_port by itself at every depth that the specification accepts.
.PHONY: tx-fifo-depth tx-fifo-depth-fails

# tx-fifo-depth: run the partition alone at TX_FIFO_DEPTH 6 to 12 through starts, restarts and tx_clk 100 ppm off, every beat in order
TX_FIFO_DEPTHS ?= 6 7 8 9 10 11 12
tx-fifo-depth:
	TX_FIFO_DEPTHS="$(TX_FIFO_DEPTHS)" scripts/tx_fifo_depth.sh $(ROOT)/rtl $(ROOT)/build/tx_fifo/main

# tx-fifo-depth-fails: show that the depth check fails when one beat never reaches the partition
tx-fifo-depth-fails:
	scripts/tx_fifo_depth_fails.sh
