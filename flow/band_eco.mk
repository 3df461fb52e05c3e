# Metal-only ECO on the routed partition, included by the project's Makefile

# Edit script, a Tcl file of eco_connect, eco_disconnect, eco_create_net and
# eco_reroute commands on cells that the routed partition already holds.
# Release 1.3's is CORR_HOLD on the spare cells.
BAND_ECO_EDITS ?= flow/band_eco/corr_hold.tcl
BAND_ECO_DESIGN := designs/brc_band_eco.json
BAND_ECO_RTL_PATCHES := eco/brc_band.patch eco/brc_band_cfg.patch eco/brc_derotator.patch

# The stock flow in a stage folder of the ECO, with the partition's settings
# $(call band_eco_orfs,STAGE)
band_eco_orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/brc_band/config.mk \
	WORK_HOME=$(STAGE_ROOT)/brc_band_eco RESULTS_DIR=$(STAGE_ROOT)/brc_band_eco/$(1) \
	LOG_DIR=$(STAGE_ROOT)/brc_band_eco/$(1)/logs REPORTS_DIR=$(STAGE_ROOT)/brc_band_eco/$(1)/reports \
	OBJECTS_DIR=$(STAGE_ROOT)/brc_band_eco/objects NUM_CORES=$(THREADS) $(ORFS_TOOLS) \
	SYNTH_NETLIST_FILES=$(STAGE_ROOT)/brc_band/synth/brc_band.v SDC_FILE=$(STAGE_ROOT)/brc_band/synth/flow.sdc

# Synthesis of the patched copy with the partition's settings, which
# sign-off proves the ECO'd netlist equal to. The equivalence checker gave
# no answer on that pair within 25 minutes (eco_02), so the stage leaves
# the proof to sign-off.
$(eval $(call key,brc_band_eco,synth,$(BAND_ECO)/keys/design.json $(wildcard rtl/*.sv) $(BAND_ECO_RTL_PATCHES) \
	tools/synth.tcl $(BAND_CONSTRAINTS),$(BAND_SDC) $(BAND_APART)))

$(BAND_ECO)/synth/brc_band.v: SYNTH_APART = $(BAND_APART)
$(BAND_ECO)/synth/brc_band.v: $(BAND_ECO)/keys/synth.key | $(ECO_COPY)/patched
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(BAND_ECO_DESIGN),$(BAND_SDC),$(@D))

brc_band_eco-synth: $(BAND_ECO)/synth/brc_band.v
.PHONY: brc_band_eco-synth

# Edits and routing of the touched nets, on the finished base
$(eval $(call key,brc_band_eco,eco,$(BAND)/keys/finish.key $(BAND_ECO_EDITS) $(wildcard $(FLOW)/band_eco/*.tcl) \
	$(FLOW)/band_eco.mk tools/wiring_check.tcl))

$(BAND_ECO)/eco/6_1_fill.odb: $(BAND_ECO)/keys/eco.key $(BAND)/finish/6_final.gds
	@test -f "$(BAND_ECO_EDITS)" || { echo "BAND_ECO_EDITS names no edit script: '$(BAND_ECO_EDITS)'"; exit 1; }
	$(call fresh,$(@D),$(BAND)/finish/6_final.odb $(BAND)/finish/6_final.sdc)
	$(call band_eco_orfs,eco) BAND_ECO_START=6_final.odb BAND_ECO_EDITS=$(abspath $(BAND_ECO_EDITS)) \
		WIRING_CHECK_TCL=$(WIRING_CHECK_TCL) RUN_SCRIPT=$(FLOW)/band_eco/reconnect.tcl RUN_LOG_NAME_STEM=band_eco \
		run > /dev/null || { grep -h 'ERROR' $(@D)/logs/band_eco.log; exit 1; }
	cp $(@D)/6_final.sdc $(@D)/6_1_fill.sdc
	cat $(@D)/reports/band_eco.txt

# Final report, GDS and the comparison with the base
# The stock flow's final report and merge take the ECO's database as the
# fill step's output, which adds nothing here since the fill stays.
$(eval $(call key,brc_band_eco,finish,$(BAND_ECO)/keys/eco.key $(FLOW)/final_report.tcl scripts/band_eco_compare.py))

$(BAND_ECO)/finish/6_final.gds: $(BAND_ECO)/keys/finish.key $(BAND_ECO)/eco/6_1_fill.odb
	$(call fresh,$(@D),$(BAND_ECO)/eco/6_1_fill.odb $(BAND_ECO)/eco/6_1_fill.sdc)
	cp $(@D)/6_1_fill.sdc $(@D)/5_route.sdc
	$(call band_eco_orfs,finish) $(BAND_FINISH_SETTINGS) do-6_final.sdc do-6_report do-gds
	python3 scripts/band_eco_compare.py --base-def $(BAND)/finish/6_final.def --eco-def $(@D)/6_final.def \
		--base-gds $(BAND)/finish/6_final.gds --eco-gds $(@D)/6_final.gds \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--touched $(BAND_ECO)/eco/band_eco_nets.txt --edits $(BAND_ECO)/eco/band_eco_edits.txt \
		--report $(@D)/reports/band_eco_compare.txt

# Hand-off views, made as the base's
$(eval $(call key,brc_band_eco,final,$(BAND_ECO)/keys/finish.key $(BAND_VIEWS_SDC) $(FLOW)/mode_timing.tcl))

$(BAND_ECO)/final/brc_band.lef: $(BAND_ECO)/keys/final.key $(BAND_ECO)/finish/6_final.gds
	$(call fresh,$(@D),$(BAND_ECO)/finish/6_final.odb $(BAND_ECO)/finish/6_final.spef)
	echo 'set ::clock_tree_built 1' > $(@D)/6_final.sdc
	echo 'source $(abspath $(BAND_VIEWS_SDC))' >> $(@D)/6_final.sdc
	for corner in slow fast typical; do \
		$(call band_eco_orfs,final) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(BAND_ECO)/finish/6_final.gds $(@D)/brc_band.gds
	cp $(BAND_ECO)/finish/6_final.def $(@D)/brc_band.def
	cp $(BAND_ECO)/finish/6_final.v $(@D)/brc_band.v
	cp $(BAND_ECO)/finish/6_final.spef $(@D)/brc_band_slow.spef
	cp $(BAND_ECO)/finish/6_final.spef $(@D)/brc_band_fast.spef
	for mode in func shift; do \
		$(call band_eco_orfs,final) MODE=$$mode MODE_SDC_FILE=$(abspath constraints/brc_band.$$mode.sdc) \
			RUN_SCRIPT=$(FLOW)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null || exit 1; \
	done
	cat $(@D)/reports/timing_func.txt $(@D)/reports/timing_shift.txt
	mkdir -p $(@D)/constraints
	cp $(BAND_CONSTRAINTS) $(@D)/constraints/

brc_band_eco-eco: $(BAND_ECO)/eco/6_1_fill.odb
brc_band_eco-finish: $(BAND_ECO)/finish/6_final.gds
brc_band_eco-final: $(BAND_ECO)/final/brc_band.lef
.PHONY: brc_band_eco-eco brc_band_eco-finish brc_band_eco-final

# The changed top's GDS with the changed partition's layout
# The top's database is not touched: its final DEF is streamed out again
# with the changed partition's GDS merged in, where the released merge took
# the base partition's.
$(eval $(call key,brc_top_eco,ship,$(ECO)/keys/finish.key $(BAND_ECO)/keys/final.key))

$(ECO)/ship/brc_top.gds: $(ECO)/keys/ship.key $(ECO)/finish/6_final.gds $(BAND_ECO)/final/brc_band.lef
	$(call fresh,$(@D),$(ECO)/finish/6_final.def)
	mkdir -p $(@D)/logs
	$(call eco_orfs,ship) ADDITIONAL_GDS=$(STAGE_ROOT)/brc_band_eco/final/brc_band.gds do-gds
	cp $(@D)/6_final.gds $@

brc_top_eco-ship: $(ECO)/ship/brc_top.gds
.PHONY: brc_top_eco-ship
