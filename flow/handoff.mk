# Hand-off views of both levels

# Inputs and outputs
# HANDOFF_PORT and HANDOFF_TOP hold each level's final.odb, .gds, .v and .spef,
# and the partition's folder also holds its views. The chain lists stay in the
# flow's results unless named here.
RUN ?= unrecorded
HANDOFF ?= build/handoff
HANDOFF_PORT ?= build/tsu_port
HANDOFF_TOP ?= build/tsu
TOP_VIEWS ?= build/tsu/views
PORT_CHAINS ?= $(PORT_RESULTS)/3_scan_chains.txt
TOP_CHAINS ?= $(TOP_RESULTS)/3_scan_chains.txt
HANDOFF_WORK ?= $(WORK)
HANDOFF_CORES := 4

# Sessions of the hand-off
# They run as their own flow variant, so their logs and the partition views
# that the top reads stay apart from the build's.
HANDOFF_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(abspath $(HANDOFF_WORK)) FLOW_VARIANT=handoff \
	NUM_CORES=$(HANDOFF_CORES)
HANDOFF_PORT_FLOW = $(HANDOFF_FLOW) DESIGN_CONFIG=$(ROOT)/flow/tsu_port/config.mk
HANDOFF_TOP_FLOW = $(HANDOFF_FLOW) DESIGN_CONFIG=$(ROOT)/flow/tsu/config.mk
HANDOFF_BLOCK := $(HANDOFF_WORK)/results/asap7/tsu_tsu_port/handoff
HANDOFF_TCL = openroad -no_init -exit -threads $(HANDOFF_CORES)
PORT_IN := $(abspath $(HANDOFF_PORT))
TOP_IN := $(abspath $(HANDOFF_TOP))

.PHONY: handoff-tsu_port handoff-tsu model-check model-check-fails partition-slews-fails

# handoff: collect the hand-off set of both routed levels with its manifest (build/handoff, RUN names the run)
handoff: handoff-tsu_port handoff-tsu
	python3 scripts/handoff_manifest.py --run '$(RUN)' --port-source $(HANDOFF_PORT) --top-source $(HANDOFF_TOP) \
		--top-views $(TOP_VIEWS) --port-chains $(PORT_CHAINS) --top-chains $(TOP_CHAINS) $(HANDOFF)

# handoff-tsu_port: the partition's hand-off set (build/handoff/tsu_port)
handoff-tsu_port: $(addprefix $(HANDOFF_PORT)/,final.odb final.gds final.v final.spef views/tsu_port.lef) $(PORT_CHAINS)
	@echo "handoff: tsu_port from $(PORT_IN)"
	rm -rf $(HANDOFF)/tsu_port
	mkdir -p $(HANDOFF)/tsu_port
	$(call handoff_level,tsu_port,$(PORT_IN),$(HANDOFF_PORT)/views,$(HANDOFF_PORT_FLOW),M5 M6)
	python3 scripts/handoff_scan.py --level tsu_port --netlist $(HANDOFF)/tsu_port/tsu_port.v --chains $(PORT_CHAINS) \
		--shift-sdc constraints/tsu_port_shift.sdc --output $(HANDOFF)/tsu_port --work $(HANDOFF_WORK)/handoff/scan_tsu_port
	for corner in slow fast; do \
		TSU_LEVEL=tsu_port TSU_CORNER=$$corner TSU_ODB=$(PORT_IN)/final.odb TSU_SPEF=$(PORT_IN)/final.spef \
			$(CHECK_TCL) scripts/clock_report.tcl > $(HANDOFF)/tsu_port/tsu_port_clock_report_$$corner.log 2>&1; \
		status=$$?; \
		grep -E '^CHECK ' $(HANDOFF)/tsu_port/tsu_port_clock_report_$$corner.log; \
		if [ $$status != 0 ]; then echo "handoff: the clock report of tsu_port at $$corner failed"; exit 1; fi; \
	done
	@echo "handoff: tsu_port done"

# handoff-tsu: the top's hand-off set (build/handoff/tsu), after the partition's, whose netlist traces its chains
handoff-tsu: $(addprefix $(HANDOFF_TOP)/,final.odb final.gds final.v final.spef) $(TOP_VIEWS)/tsu.lef \
		$(HANDOFF_PORT)/views/tsu_port.lef $(TOP_CHAINS) $(PORT_CHAINS) handoff-tsu_port
	@echo "handoff: tsu from $(TOP_IN)"
	rm -rf $(HANDOFF)/tsu
	mkdir -p $(HANDOFF)/tsu
	$(call handoff_level,tsu,$(TOP_IN),$(TOP_VIEWS),$(HANDOFF_TOP_FLOW),M8 M9)
	python3 scripts/handoff_scan.py --level tsu --netlist $(HANDOFF)/tsu/tsu.v --chains $(TOP_CHAINS) \
		--partition $(HANDOFF)/tsu_port/tsu_port.v $(PORT_CHAINS) --shift-sdc constraints/tsu_shift.sdc \
		--output $(HANDOFF)/tsu --work $(HANDOFF_WORK)/handoff/scan_tsu
	for corner in slow fast; do \
		TSU_LEVEL=tsu TSU_CORNER=$$corner TSU_ODB=$(TOP_IN)/final.odb TSU_SPEF=$(TOP_IN)/final.spef \
			TSU_VIEWS=$(PORT_IN)/views $(CHECK_TCL) scripts/clock_report.tcl > $(HANDOFF)/tsu/tsu_clock_report_$$corner.log 2>&1; \
		status=$$?; \
		grep -E '^CHECK ' $(HANDOFF)/tsu/tsu_clock_report_$$corner.log; \
		if [ $$status != 0 ]; then echo "handoff: the clock report of tsu at $$corner failed"; exit 1; fi; \
	done
	@echo "handoff: tsu done"

# Copy, write and list one level's views
# Arguments: level, its input folder, its views folder, its flow session and
# the layers whose supply straps are listed.
define handoff_level
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	for view in $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib; do \
		cp $(3)/$$view $(HANDOFF)/$(1)/$$view || exit 1; \
	done
	$(4) CORNERS=slow TSU_ODB=$(2)/final.odb TSU_OUT=$(abspath $(HANDOFF))/$(1) \
		RUN_SCRIPT=$(ROOT)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run
	for mode in func shift; do \
		$(4) CORNERS=slow TSU_FLOW=0 TSU_ODB=$(2)/final.odb TSU_MODE_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
			TSU_OUT=$(abspath $(HANDOFF))/$(1)/$(1)_$$mode.sdc RUN_SCRIPT=$(ROOT)/flow/common/write_sdc.tcl \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
		test -s $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
	done
	TSU_ODB=$(2)/final.odb TSU_OUT=$(HANDOFF)/$(1)/$(1)_pins.tsv $(HANDOFF_TCL) scripts/handoff_pins.tcl
	TSU_ODB=$(2)/final.odb TSU_STRAP_LAYERS='$(5)' TSU_OUT=$(HANDOFF)/$(1)/$(1)_supply.tsv \
		$(HANDOFF_TCL) scripts/handoff_supply.tcl
endef

# Partition views for the top's sessions
# write_timing_model folds the partition's clock trees and input paths into
# arcs at the slews that its input pins see when the view is written. The
# build's views see none (no driving cell), which made the top's transmit
# outputs 7.7 ps early at SS against flat timing. Here each corner's view is
# written again in its own session, from the partition's constraints and the
# slews that the routed top gives each input pin (partition_input_slews.tcl).
SLEW_WORK := $(HANDOFF_WORK)/handoff/partition_slews
$(HANDOFF_BLOCK)/tsu_port.lef: $(HANDOFF_PORT)/views/tsu_port.lef $(HANDOFF_PORT)/final.odb $(HANDOFF_PORT)/final.spef \
		$(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef scripts/partition_input_slews.tcl \
		flow/common/write_views.tcl constraints/tsu_port_func.sdc
	rm -rf $(@D) $(SLEW_WORK)
	mkdir -p $(@D) $(SLEW_WORK)
	for corner in slow fast typical; do \
		TSU_CORNER=$$corner TSU_TOP_NETLIST=$(TOP_IN)/final.v TSU_TOP_SPEF=$(TOP_IN)/final.spef \
			TSU_PORT_LIB=$(HANDOFF_PORT)/views/tsu_port_$$corner.lib TSU_OUT=$(SLEW_WORK)/slews_$$corner.sdc \
			$(MODEL_STA) scripts/partition_input_slews.tcl > $(SLEW_WORK)/slews_$$corner.log 2>&1 || \
			{ tail -n 5 $(SLEW_WORK)/slews_$$corner.log; exit 1; }; \
		grep -E '^CHECK ' $(SLEW_WORK)/slews_$$corner.log; \
		cat constraints/tsu_port_func.sdc $(SLEW_WORK)/slews_$$corner.sdc > $(SLEW_WORK)/tsu_port_func_$$corner.sdc; \
		$(HANDOFF_PORT_FLOW) CORNERS=$$corner TSU_ODB=$(PORT_IN)/final.odb TSU_SPEF=$(PORT_IN)/final.spef \
			TSU_VIEWS=$(abspath $(@D)) SDC_FILE=$(abspath $(SLEW_WORK))/tsu_port_func_$$corner.sdc \
			RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=partition_views_$$corner run || exit 1; \
		test -s $(@D)/tsu_port_$$corner.lib || exit 1; \
	done
	mv $(@D)/tsu_port_typical.lib $(@D)/tsu_port_typ.lib
	test -s $@

# Top views
# write_views.tcl reads the constraints without a driving cell and writes one
# corner per session, the abstract with the slow corner.
$(TOP_VIEWS)/tsu.lef: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_BLOCK)/tsu_port.lef \
		flow/common/write_views.tcl constraints/tsu_func.sdc
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/tsu.lef $(TOP_VIEWS)/tsu_*.lib
	for corner in slow fast typical; do \
		$(HANDOFF_TOP_FLOW) CORNERS=$$corner TSU_ODB=$(TOP_IN)/final.odb TSU_SPEF=$(TOP_IN)/final.spef \
			TSU_VIEWS=$(abspath $(TOP_VIEWS)) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
		test -s $(TOP_VIEWS)/tsu_$$corner.lib || exit 1; \
	done
	test -s $@

# Timing model against flat timing
# MODEL_VIEWS holds the top's Liberty views, and the netlists and SPEF come
# from HANDOFF_TOP and HANDOFF_PORT.
MODEL_VIEWS ?= $(TOP_VIEWS)
MODEL_SCRATCH ?= build/checks/model_check_fails
MODEL_STA = sta -no_init -exit -threads $(HANDOFF_CORES)
MODEL_INPUTS = TSU_TOP_NETLIST=$(TOP_IN)/final.v TSU_TOP_SPEF=$(TOP_IN)/final.spef \
	TSU_PORT_NETLIST=$(PORT_IN)/final.v TSU_PORT_SPEF=$(PORT_IN)/final.spef

# model-check: hold the top's Liberty model to flat timing of the routed top, per port group at SS and FF
model-check: $(MODEL_VIEWS)/tsu.lef
	status=0; \
	for corner in slow fast; do \
		TSU_CORNER=$$corner TSU_MODEL=$(MODEL_VIEWS)/tsu_$$corner.lib $(MODEL_INPUTS) \
			$(MODEL_STA) scripts/model_check.tcl || status=1; \
	done; \
	exit $$status

# model-check-fails: show that the check fails on a slow view written with a driving cell on the inputs
# The driver's delay moves the setup and hold of the egress inputs, which a
# good view matches to within a fraction of a ps, so that group must fail.
model-check-fails: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_BLOCK)/tsu_port.lef
	rm -rf $(MODEL_SCRATCH)
	mkdir -p $(MODEL_SCRATCH)
	sed '/set ::env(TSU_VIEW) 1/d' flow/common/write_views.tcl > $(MODEL_SCRATCH)/write_views_driven.tcl
	if grep -q 'TSU_VIEW) 1' $(MODEL_SCRATCH)/write_views_driven.tcl; then \
		echo "model-check-fails: TSU_VIEW is still set in the scratch script"; exit 1; \
	fi
	$(HANDOFF_TOP_FLOW) CORNERS=slow TSU_ODB=$(TOP_IN)/final.odb TSU_SPEF=$(TOP_IN)/final.spef \
		TSU_VIEWS=$(abspath $(MODEL_SCRATCH)) RUN_SCRIPT=$(abspath $(MODEL_SCRATCH))/write_views_driven.tcl \
		RUN_LOG_NAME_STEM=views_driven run > $(MODEL_SCRATCH)/views_driven.log 2>&1
	if TSU_CORNER=slow TSU_MODEL=$(MODEL_SCRATCH)/tsu_slow.lib $(MODEL_INPUTS) \
		$(MODEL_STA) scripts/model_check.tcl > $(MODEL_SCRATCH)/model_check.log 2>&1; then \
		echo "model-check-fails: the check passed a view written with a driving cell"; exit 1; \
	fi
	grep -E '^CHECK ' $(MODEL_SCRATCH)/model_check.log
	if grep -E '^CHECK slow/(inputs|link|model) ' $(MODEL_SCRATCH)/model_check.log; then \
		echo "model-check-fails: the check failed before it compared anything"; exit 1; \
	fi
	grep -q -E '^CHECK slow/egress_inputs FAIL' $(MODEL_SCRATCH)/model_check.log
	@echo "model-check-fails: the check failed on the driven view, as expected"

# partition-slews-fails: show that the slew measure fails on a partition view without clock pins
partition-slews-fails: $(HANDOFF_PORT)/views/tsu_port.lef $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef
	rm -rf $(SLEW_WORK)_fails
	mkdir -p $(SLEW_WORK)_fails
	sed '/clock : true;/d' $(HANDOFF_PORT)/views/tsu_port_slow.lib > $(SLEW_WORK)_fails/tsu_port_slow.lib
	if TSU_CORNER=slow TSU_TOP_NETLIST=$(TOP_IN)/final.v TSU_TOP_SPEF=$(TOP_IN)/final.spef \
		TSU_PORT_LIB=$(SLEW_WORK)_fails/tsu_port_slow.lib TSU_OUT=$(SLEW_WORK)_fails/slews.sdc \
		$(MODEL_STA) scripts/partition_input_slews.tcl > $(SLEW_WORK)_fails/slews.log 2>&1; then \
		echo "partition-slews-fails: the measure passed a view without clock pins"; exit 1; \
	fi
	grep -q -E '^CHECK slow/view FAIL' $(SLEW_WORK)_fails/slews.log
	@echo "partition-slews-fails: the measure failed on a view without clock pins, as expected"
