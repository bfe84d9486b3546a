# Functional ECO of release 1.2
# Included by the Makefile. The patch in eco/ is applied to a copy of the
# frozen sources, the patched RTL is synthesized in full as the equivalence
# reference, and the change between it and the routed top of release 1.1 is
# made on that database in a flow variant of its own.

ECO_DIR := build/tsu_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release-1.2.patch
FUNC_ECO_RESULTS := $(WORK)/results/asap7/tsu/func_eco
FUNC_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=func_eco
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SYNTH_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(group)_LVT_SS_*.lib.gz)) \
	$(ECO_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_ALL_LIBS = $(wildcard $(ECO_NLDM)/*_LVT_SS_* $(ECO_NLDM)/*_SLVT_SS_*) $(ECO_NLDM)/fakeregfile_128x64.lib \
	$(PORT_VIEWS)/tsu_port_slow.lib

# Threads and settings of the ECO
# A leaf of the ungated tree takes new registers up to 10 sinks, the load of
# its fuller leaves, and hold is repaired to the 6 ps of the timing ECO stage.
FUNC_ECO_LEAF_LOAD := 10
FUNC_ECO_HOLD_MARGIN := 6

$(STAMPS)/eco_src: FORCE
	$(call stamp,,$(ECO_PATCH) $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv tests/cases/*))

$(STAMPS)/eco_synth: FORCE
	$(call stamp,$(TOP_CORES),flow/rtl.mk flow/tsu/config.mk flow/tsu/synth.mk constraints/tsu_func.sdc flow/tsu/canonicalize.tcl)

$(STAMPS)/eco_change: FORCE
	$(call stamp,,flow/tsu_eco/derive_change.py flow/tsu_eco/read_terms.sv flow/tsu_eco/read_terms.tcl)

$(STAMPS)/eco_route: FORCE
	$(call stamp,$(TOP_CORES) $(FUNC_ECO_LEAF_LOAD) $(FUNC_ECO_HOLD_MARGIN),flow/tsu_eco/func_eco.tcl flow/common/repair_limit.tcl)

.PHONY: eco-src eco eco-images

# eco-src: apply the patch of release 1.2 to a copy of the RTL, model, bench and test cases (build/tsu_eco/src)
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# eco: make the functional ECO of release 1.2 on the routed top of release 1.1 (build/tsu_eco/final.odb, final.gds)
eco: $(ECO_DIR)/final.odb

# Synthesize the patched RTL as the top's flow does
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(STAMPS)/eco_synth $(PORT_VIEWS)/tsu_port.lef
	mkdir -p $(WORK)/results/asap7/tsu_tsu_port/func_eco
	cp $(BLOCK_VIEWS)/* $(WORK)/results/asap7/tsu_tsu_port/func_eco/
	$(FUNC_ECO_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		VERILOG_FILES='$(addprefix $(ROOT)/$(ECO_SRC)/rtl/,$(sort $(TSU_TOP_RTL)))' clean_synth synth
	cp $(FUNC_ECO_RESULTS)/1_2_yosys.v $@

# Synthesize the read terms with the flow's cells, ABC script and dont-use list
$(ECO_DIR)/read_terms.v: $(STAMPS)/eco_change
	mkdir -p $(@D)
	TSU_ECO_DIR=flow/tsu_eco TSU_ECO_OUT=$@ SCRIPTS_DIR=$(FLOW_HOME)/scripts \
		TSU_ECO_LIBS='$(ECO_SYNTH_LIBS)' TSU_ECO_DONT_USE='$(SYNTH_DONT_USE)' \
		yosys -q -l $(ECO_DIR)/read_terms.log -c flow/tsu_eco/read_terms.tcl

# Derive the gate-level change
$(ECO_DIR)/change.txt: $(ECO_DIR)/synth.v $(ECO_DIR)/read_terms.v build/tsu/final.odb $(STAMPS)/eco_change
	python3 flow/tsu_eco/derive_change.py --patched $(ECO_DIR)/synth.v --routed build/tsu/final.v \
		--terms $(ECO_DIR)/read_terms.v --liberty $(ECO_ALL_LIBS) --out $@ | tee $(ECO_DIR)/change.log

# Make the change on the routed top, route it and write its final files
$(ECO_DIR)/final.odb: $(ECO_DIR)/change.txt $(STAMPS)/eco_route
	$(FUNC_ECO_FLOW) DONT_USE_CELLS='$(DONT_USE)' TSU_FUNC_ECO_ODB=$(ROOT)/build/tsu/final.odb \
		TSU_FUNC_ECO_SPEF=$(ROOT)/build/tsu/final.spef TSU_FUNC_ECO_CHANGE=$(ROOT)/$(ECO_DIR)/change.txt \
		TSU_FUNC_ECO_CHAINS=$(TOP_RESULTS)/3_scan_chains.txt TSU_FUNC_ECO_PORT_CHAINS=$(PORT_RESULTS)/3_scan_chains.txt \
		TSU_FUNC_ECO_LEAF_LOAD=$(FUNC_ECO_LEAF_LOAD) TSU_FUNC_ECO_HOLD_MARGIN=$(FUNC_ECO_HOLD_MARGIN) \
		RUN_SCRIPT=$(ROOT)/flow/tsu_eco/func_eco.tcl RUN_LOG_NAME_STEM=func_eco run
	$(FUNC_ECO_FLOW) DONT_USE_CELLS='$(DONT_USE)' do-6_report do-gds
	cp $(FUNC_ECO_RESULTS)/6_1_fill.sdc $(FUNC_ECO_RESULTS)/6_final.sdc
	cp $(FUNC_ECO_RESULTS)/3_scan_chains.txt $(ECO_DIR)/scan_chains.txt
	cp $(FUNC_ECO_RESULTS)/func_eco_leaves.txt $(ECO_DIR)/leaves.txt
	for ext in gds spef v; do cp $(FUNC_ECO_RESULTS)/6_final.$$ext $(ECO_DIR)/final.$$ext; done
	cp $(FUNC_ECO_RESULTS)/6_final.odb $@

# eco-images: layout pictures of the ECO's top, whole and with its new cells and latency registers marked (build/tsu_eco/*.png)
eco-images: $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen TSU_ODB=$(ECO_DIR)/final.odb TSU_IMAGE=$(ROOT)/$(ECO_DIR)/tsu_eco_routed.png \
		openroad -no_init -gui -exit flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen TSU_ODB=$(ECO_DIR)/final.odb TSU_IMAGE=$(ROOT)/$(ECO_DIR)/tsu_eco_cells.png \
		openroad -no_init -gui -exit flow/tsu_eco/eco_picture.tcl
