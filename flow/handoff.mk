# Hand-off views of both levels

# handoff: collect the hand-off views of both routed levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode (build/handoff)
HANDOFF := build/handoff
TOP_VIEWS := build/tsu/views

handoff: $(PORT_VIEWS)/tsu_port.lef $(TOP_VIEWS)/tsu.lef
	for level in tsu_port tsu; do \
		mkdir -p $(HANDOFF)/$$level; \
		cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
		cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
		cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	for mode in func shift; do \
		$(PORT_FLOW) CORNERS=slow TSU_ODB=$(ROOT)/build/tsu_port/final.odb TSU_MODE_SDC=$(ROOT)/constraints/tsu_port_$$mode.sdc \
			TSU_OUT=$(ROOT)/$(HANDOFF)/tsu_port/tsu_port_$$mode.sdc RUN_SCRIPT=$(ROOT)/flow/common/write_sdc.tcl \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
		$(TOP_FLOW) CORNERS=slow TSU_ODB=$(ROOT)/build/tsu/final.odb TSU_MODE_SDC=$(ROOT)/constraints/tsu_$$mode.sdc \
			TSU_OUT=$(ROOT)/$(HANDOFF)/tsu/tsu_$$mode.sdc RUN_SCRIPT=$(ROOT)/flow/common/write_sdc.tcl \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
	done
	ls -l $(HANDOFF)/tsu_port $(HANDOFF)/tsu

$(TOP_VIEWS)/tsu.lef: build/tsu/final.odb flow/common/write_views.tcl constraints/tsu_func.sdc
	for corner in slow fast typical; do \
		$(TOP_FLOW) CORNERS=$$corner TSU_ODB=$(ROOT)/build/tsu/final.odb TSU_SPEF=$(ROOT)/build/tsu/final.spef \
			TSU_VIEWS=$(ROOT)/$(TOP_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

