# Partition from placement to the routed layout and its views, included by
# the project's Makefile

# Clock tree
# The tree is built on M4 and M5 from SLVT buffers in clusters up to the
# fanout limit, behind a buffer on each clock port and with the clock gates
# sized up. Registers that take an input port straight in, and the first
# stages of the synchronizers, get clock taps one level up the tree. The
# scan chains are then stitched again by clock leaf. Setup is repaired in
# our own hook after the tree, since the port budgets have to be read again
# once the clock arrivals exist.
#
# Hold is repaired in the sign-off modes alone, so that no buffer goes on a
# path that only the flow's constraints time (scan_en into every flop, both
# clocks through every mux). Before detailed routing only misses beyond
# 25 ps are repaired, as at the top, because the estimates read hold on the
# short scan links worse than extraction does.
BAND_CTS_SETTINGS := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl \
	PRE_CTS_TCL=$(FLOW)/pre_cts.tcl CLOCK_PORT_BUFFER=BUFx12f_ASAP7_75t_SL CLOCK_GATE_CELL=ICGx4_ASAP7_75t_SL \
	CTS_BUF_LIST="BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
	CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=30 \
	CLOCK_TAP_CELL=BUFx12f_ASAP7_75t_SL CLOCK_TAP_SKIP="scan_* rx_rst_n" \
	SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL=$(FLOW)/post_cts.tcl FLOW_SDC_FILE=$(abspath $(BAND_SDC)) \
	STAGE_REPORT_TCL=$(FLOW)/stage_report.tcl

# Repair in the sign-off modes
# Shift mode repairs hold first, and leaves the core inputs and the
# synchronizers' inputs alone, since it cannot see their functional bounds.
# Functional mode then repairs both sides. Both run on the tree's estimates
# and again on the routed, extracted layout, where the input buffers of the
# core inputs are also sized.
# $(call band_mode_repair,STAGE,ODB,MODE,OPTIONS,HOLD_MARGIN,SETTINGS)
band_mode_repair = $(call orfs,brc_band,$(1)) LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl \
	REPAIR_ODB=$(2) REPAIR_ROUTED=$(if $(filter route,$(1)),1,0) MODE=$(3) \
	MODE_SDC_FILE=$(abspath constraints/brc_band.$(3).sdc) REPAIR_ARGS="$(4)" \
	REPAIR_HOLD_OPTIONS="$(REPAIR_HOLD_OPTIONS)" REPAIR_HOLD_CELLS="$(REPAIR_HOLD_CELLS)" REPAIR_HOLD_MARGIN=$(5) $(6) \
	RUN_SCRIPT=$(FLOW)/mode_repair.tcl RUN_LOG_NAME_STEM=repair_$(3) run > /dev/null

# Delay cells for hold repair, which the platform's list of weak cells bars
REPAIR_HOLD_CELLS := */HB*xp67_ASAP7_75t_*

BAND_CORE_INPUTS := algn_* cfg_* lo_* core_rst_n
BAND_SHIFT_REPAIR := REPAIR_KEEP_INPUTS="$(BAND_CORE_INPUTS)" REPAIR_KEEP_SYNCHRONIZERS=1
BAND_INPUT_SIZING := REPAIR_SIZE_INPUTS="$(BAND_CORE_INPUTS)" REPAIR_SIZE_HOLD_SHORT=2 \
	REPAIR_SIZE_CELLS="BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L \
	BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL"

# Delay of the core inputs
# Each corner is read in a session of its own, as sign-off reads it (see
# flow/input_delay.tcl). These sessions read the input paths about 2 ps
# worse for hold and 5 to 6 ps worse for setup than sign-off does, so a
# change aims at 2 ps of hold here, about 4 ps in sign-off, and stays while
# setup here is above -5 ps. The longer cells of the ladder are wider, so
# the step legalizes its changes before the touched nets are routed again.
# $(call band_input_delay,CORNER,CHECK)
band_input_delay = $(call orfs,brc_band,route) LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl \
	REPAIR_ODB=5_2_route.odb MODE_SDC_FILE=$(abspath constraints/brc_band.func.sdc) CORNERS=$(1) \
	INPUT_DELAY_CHECK=$(2) INPUT_DELAY_PORTS="$(BAND_CORE_INPUTS)" INPUT_DELAY_HOLD_MARGIN=2 INPUT_DELAY_SETUP_MARGIN=-5 \
	INPUT_DELAY_CELLS="HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R" \
	RUN_SCRIPT=$(FLOW)/input_delay.tcl RUN_LOG_NAME_STEM=input_delay_$(2) run > /dev/null

# Global route
# Setup repair removes no buffers here, since those may be hold cells of the
# shift mode, which this stage does not see.
BAND_GRT_SETTINGS := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl HOLD_SLACK_MARGIN=-25 SKIP_BUFFER_REMOVAL=1 \
	POST_GLOBAL_ROUTE_TCL=$(FLOW)/stage_report.tcl

# Final report
BAND_FINISH_SETTINGS := POST_FINAL_REPORT_TCL=$(FLOW)/final_report.tcl STAGE_REPORT_TCL=$(FLOW)/stage_report.tcl

# Keys
# This file holds the settings of all these stages, so it is an input of the
# first one.
BAND_ROUTE_HOOKS := $(addprefix $(FLOW)/,route.mk wire_rc.tcl pre_cts.tcl post_cts.tcl clock_taps.tcl \
	scan_reorder.tcl scan_procs.tcl mode_repair.tcl input_delay.tcl route_fixes.tcl stage_report.tcl) tools/tools.mk
$(eval $(call key,brc_band,cts,$(BAND)/keys/place.key $(BAND_ROUTE_HOOKS)))
$(eval $(call key,brc_band,grt,$(BAND)/keys/cts.key))
$(eval $(call key,brc_band,route,$(BAND)/keys/grt.key))
$(eval $(call key,brc_band,finish,$(BAND)/keys/route.key $(FLOW)/final_report.tcl))
$(eval $(call key,brc_band,final,$(BAND)/keys/finish.key $(BAND_VIEWS_SDC) $(FLOW)/mode_timing.tcl))

# Stages
$(BAND)/cts/4_cts.odb: $(BAND)/keys/cts.key $(BAND)/place/3_place.odb
	$(call fresh,$(@D),$(BAND)/place/3_place.odb $(BAND)/place/3_place.sdc)
	$(call orfs,brc_band,cts) $(BAND_CTS_SETTINGS) do-4_1_cts
	$(call band_mode_repair,cts,4_1_cts.odb,shift,-hold,-25,$(BAND_SHIFT_REPAIR))
	$(call band_mode_repair,cts,4_1_cts.odb,func,-skip_buffer_removal,-25)
	$(call orfs,brc_band,cts) $(BAND_CTS_SETTINGS) do-4_cts

$(BAND)/grt/5_1_grt.odb: $(BAND)/keys/grt.key $(BAND)/cts/4_cts.odb
	$(call fresh,$(@D),$(BAND)/cts/4_cts.odb $(BAND)/cts/4_cts.sdc)
	$(call orfs,brc_band,grt) $(BAND_GRT_SETTINGS) do-5_1_grt

$(BAND)/route/5_route.odb: $(BAND)/keys/route.key $(BAND)/grt/5_1_grt.odb
	$(call fresh,$(@D),$(BAND)/grt/5_1_grt.odb $(BAND)/grt/5_1_grt.sdc $(BAND)/grt/route.guide)
	$(call orfs,brc_band,route) do-5_2_route
	$(call band_mode_repair,route,5_2_route.odb,shift,-hold,2,$(BAND_SHIFT_REPAIR))
	$(call band_mode_repair,route,5_2_route.odb,func,-skip_buffer_removal,4,$(BAND_INPUT_SIZING))
	$(call band_input_delay,fast,hold)
	$(call band_input_delay,slow,setup)
	$(call orfs,brc_band,route) LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl REPAIR_ODB=5_2_route.odb \
		PORT_BUFFER_CELL=BUFx2_ASAP7_75t_R LEAF_FANOUT_LIMIT=24 \
		RUN_SCRIPT=$(FLOW)/route_fixes.tcl RUN_LOG_NAME_STEM=route_fixes run > /dev/null
	$(call orfs,brc_band,route) do-5_3_fillcell do-5_route do-5_route.sdc

$(BAND)/finish/6_final.gds: $(BAND)/keys/finish.key $(BAND)/route/5_route.odb
	$(call fresh,$(@D),$(BAND)/route/5_route.odb $(BAND)/route/5_route.sdc)
	$(call orfs,brc_band,finish) $(BAND_FINISH_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views
# Liberty is written in one session a corner from constraints without
# driving cells, since the top adds its own drivers and a session with
# several corners gives every view the slow clock-to-output. Both SPEF files
# hold the same parasitics, because ASAP7 has one set of extraction rules.
$(BAND)/final/brc_band.lef: $(BAND)/keys/final.key $(BAND)/finish/6_final.gds
	$(call fresh,$(@D),$(BAND)/finish/6_final.odb $(BAND)/finish/6_final.spef)
	echo 'set ::clock_tree_built 1' > $(@D)/6_final.sdc
	echo 'source $(abspath $(BAND_VIEWS_SDC))' >> $(@D)/6_final.sdc
	for corner in slow fast typical; do \
		$(call orfs,brc_band,final) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(BAND)/finish/6_final.gds $(@D)/brc_band.gds
	cp $(BAND)/finish/6_final.def $(@D)/brc_band.def
	cp $(BAND)/finish/6_final.v $(@D)/brc_band.v
	cp $(BAND)/finish/6_final.spef $(@D)/brc_band_slow.spef
	cp $(BAND)/finish/6_final.spef $(@D)/brc_band_fast.spef
	for mode in func shift; do \
		$(call orfs,brc_band,final) MODE=$$mode MODE_SDC_FILE=$(abspath constraints/brc_band.$$mode.sdc) \
			RUN_SCRIPT=$(FLOW)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null || exit 1; \
	done
	cat $(@D)/reports/timing_func.txt $(@D)/reports/timing_shift.txt
	mkdir -p $(@D)/constraints
	cp $(BAND_CONSTRAINTS) $(@D)/constraints/

brc_band-cts: $(BAND)/cts/4_cts.odb
brc_band-grt: $(BAND)/grt/5_1_grt.odb
brc_band-route: $(BAND)/route/5_route.odb
brc_band-finish: $(BAND)/finish/6_final.gds
.PHONY: brc_band-cts brc_band-grt brc_band-route brc_band-finish
