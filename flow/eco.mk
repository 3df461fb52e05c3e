# Release 1.1, an ECO on the routed top of release 1.0, included by the
# project's Makefile
#
# The released RTL and scripts stay as they are, so that make still builds
# release 1.0. The patches in eco/ are applied to a copy of the sources, the
# copy is synthesized with the top's settings, and the difference between
# the two syntheses is patched into the routed top. The partitions are not
# touched.

ECO_DESIGN := designs/brc_top_eco.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py model/*.json))
ECO_START := $(TOP)/finish/6_final.odb

# The stock flow in a stage folder of the ECO, with the top's settings
# $(call eco_orfs,STAGE)
eco_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/brc_top/config.mk \
	WORK_HOME=$(STAGE_ROOT)/brc_top_eco RESULTS_DIR=$(STAGE_ROOT)/brc_top_eco/$(1) \
	LOG_DIR=$(STAGE_ROOT)/brc_top_eco/$(1)/logs REPORTS_DIR=$(STAGE_ROOT)/brc_top_eco/$(1)/reports \
	OBJECTS_DIR=$(STAGE_ROOT)/brc_top/objects NUM_CORES=$(THREADS) $(ORFS_TOOLS) \
	SYNTH_NETLIST_FILES=$(STAGE_ROOT)/brc_top_eco/synth/brc_top.v SDC_FILE=$(STAGE_ROOT)/brc_top/synth/flow.sdc \
	PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY = $(wildcard $(foreach vt,LVT RVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_SEQ_*_SS_nldm_*.lib*) $(LIBERTY_DIR)/fakeregfile_64x64.lib \
	$(BAND)/final/brc_band_slow.lib

# Patched copy of the sources
$(eval $(call key,brc_top_eco,copy,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_COPY)/patched: $(ECO)/keys/copy.key
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_COPY)/patched
.PHONY: eco-sources

# Synthesis of the copy, with the top's settings
# It follows the RTL and the patches that change it, not the bench's, nor
# the partition's, which its synthesis takes as a black box.
ECO_RTL_PATCHES := $(filter-out $(BAND_ECO_RTL_PATCHES),$(shell grep -l '^+++ b/rtl/' $(ECO_PATCHES) /dev/null))
$(eval $(call key,brc_top_eco,synth,$(wildcard rtl/*.sv) $(ECO_RTL_PATCHES) $(ECO_DESIGN) tools/synth.tcl \
	$(TOP_CONSTRAINTS),$(TOP_SDC) $(TOP_APART)))

$(ECO)/synth/brc_top.v: SYNTH_APART = $(TOP_APART)
$(ECO)/synth/brc_top.v: $(ECO)/keys/synth.key | $(ECO_COPY)/patched
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(ECO_DESIGN),$(TOP_SDC),$(@D),brc_band)
	echo 'source $(abspath $(TOP_SDC))' > $(@D)/flow.sdc

# The patch: what differs between the two syntheses, and the released
# synthesis with the patch applied, which must equal the patched RTL before
# the layout is touched
$(eval $(call key,brc_top_eco,patch,$(ECO)/keys/synth.key $(TOP)/keys/final.key scripts/eco_patch.py))

$(ECO)/patch/patch.tcl: $(ECO)/keys/patch.key $(ECO)/synth/brc_top.v $(TOP)/final/brc_top.gds
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(TOP)/synth/brc_top.v --new $(ECO)/synth/brc_top.v --layout $(TOP)/final/brc_top.v \
		--liberty $(ECO_LIBERTY) \
		--patch $(@D)/patch.json --tcl $@.new --netlist $(@D)/patched.v --drop-ports scan_out --report $(@D)/patch.txt
	$(call equivalence,$(ECO_DESIGN),$(@D)/patched.v,$(ECO)/synth/stages,$(@D)/equivalence,brc_band)
	mv $@.new $@

# The routed top with the patch
# The ECO's paths are repaired in the sign-off modes on the extracted wires:
# setup, slew and capacitance in the functional mode, then hold in each
# mode, shift first, with the margins of the released flow's routed repair.
ECO_SETTINGS := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl
# $(call eco_repair,KIND,MODE,MARGIN)
eco_repair = $(call eco_orfs,eco) $(ECO_SETTINGS) ECO_ODB=eco_patch.odb ECO_REPAIR=$(1) MODE=$(2) \
	MODE_SDC_FILE=$(abspath constraints/brc_top.$(2).sdc) REPAIR_HOLD_OPTIONS="$(REPAIR_HOLD_OPTIONS)" \
	REPAIR_HOLD_CELLS="$(REPAIR_HOLD_CELLS)" REPAIR_HOLD_MARGIN=$(3) REPAIR_SETUP_MARGIN=$(3) \
	RUN_SCRIPT=$(FLOW)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(2) run > /dev/null

$(eval $(call key,brc_top_eco,eco,$(ECO)/keys/patch.key $(TOP)/keys/finish.key $(wildcard $(FLOW)/eco/*.tcl) \
	$(FLOW)/eco.mk))

$(ECO)/eco/5_route.odb: $(ECO)/keys/eco.key $(ECO)/patch/patch.tcl $(ECO_START)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_orfs,eco) $(ECO_SETTINGS) ECO_START_ODB=$(abspath $(ECO_START)) \
		ECO_PATCH_TCL=$(abspath $(ECO)/patch/patch.tcl) ECO_CHAINS_IN=$(abspath $(TOP)/cts/reports/scan_chains.txt) \
		ECO_CHAINS_OUT=$(abspath $(@D))/reports/scan_chains.txt \
		RUN_SCRIPT=$(FLOW)/eco/patch.tcl RUN_LOG_NAME_STEM=eco_patch run > /dev/null
	$(call eco_repair,setup,func,5)
	$(call eco_repair,hold,shift,2)
	$(call eco_repair,hold,func,4)
	$(call eco_orfs,eco) $(ECO_SETTINGS) ECO_ODB=eco_patch.odb RUN_SCRIPT=$(FLOW)/eco/fill.tcl \
		RUN_LOG_NAME_STEM=eco_fill run > /dev/null
	cp $(TOP)/route/5_route.sdc $(@D)/5_route.sdc
	cat $(@D)/reports/eco_patch.txt | head -5

brc_top_eco-eco: $(ECO)/eco/5_route.odb
.PHONY: brc_top_eco-eco

# Fill, the final report and the GDS, as for the released top
$(eval $(call key,brc_top_eco,finish,$(ECO)/keys/eco.key $(FLOW)/final_report.tcl))

$(ECO)/finish/6_final.gds: $(ECO)/keys/finish.key $(ECO)/eco/5_route.odb
	$(call fresh,$(@D),$(ECO)/eco/5_route.odb $(ECO)/eco/5_route.sdc)
	$(call eco_orfs,finish) $(TOP_FINISH_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views of the changed top, made as the released top's
$(eval $(call key,brc_top_eco,final,$(ECO)/keys/finish.key $(TOP_VIEWS_SDC) $(FLOW)/mode_timing.tcl))

$(ECO)/final/brc_top.gds: $(ECO)/keys/final.key $(ECO)/finish/6_final.gds
	$(call fresh,$(@D),$(ECO)/finish/6_final.odb $(ECO)/finish/6_final.spef)
	echo 'set ::clock_tree_built 1' > $(@D)/6_final.sdc
	echo 'source $(abspath $(TOP_VIEWS_SDC))' >> $(@D)/6_final.sdc
	for corner in slow fast typical; do \
		$(call eco_orfs,final) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(ECO)/finish/6_final.def $(@D)/brc_top.def
	cp $(ECO)/finish/6_final.v $(@D)/brc_top.v
	cp $(ECO)/finish/6_final.spef $(@D)/brc_top_slow.spef
	cp $(ECO)/finish/6_final.spef $(@D)/brc_top_fast.spef
	for mode in func shift; do \
		$(call eco_orfs,final) MODE=$$mode MODE_SDC_FILE=$(abspath constraints/brc_top.$$mode.sdc) \
			RUN_SCRIPT=$(FLOW)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null || exit 1; \
	done
	cat $(@D)/reports/timing_func.txt $(@D)/reports/timing_shift.txt
	mkdir -p $(@D)/constraints
	cp $(TOP_CONSTRAINTS) $(@D)/constraints/
	cp $(ECO)/finish/6_final.gds $@

brc_top_eco-finish: $(ECO)/finish/6_final.gds
brc_top_eco-final: $(ECO)/final/brc_top.gds
eco: $(ECO)/final/brc_top.gds
.PHONY: brc_top_eco-finish brc_top_eco-final eco
