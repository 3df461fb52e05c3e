# Top from placement to the routed layout and its hand-off files, included
# by the project's Makefile

# Clock tree
# The tree builder sees the top's own flops only. Our first hook buffers the
# clock ports and sizes the clock gates as the partition does, and takes the
# partitions' and SRAMs' clock pins off. The second builds spines of core_clk
# and scan_clk to the partitions, hangs the SRAMs on the register trees,
# moves the synchronizers' first stages onto early taps, balances the trees
# in both modes, stitches the scan chains again by clock leaf and then
# repairs setup, once the port budgets can be read from the built trees.
# The input registers get no early taps here, since the configuration
# inputs pass logic on their way in and need their setup.
# The leaves aim at 60 ps of slew at the slow corner, which keeps sign-off's
# limit of 60 ps at the typical one. The builder aimed at 75 ps by itself,
# and two flops read 61.5 ps at the typical corner.
#
# Hold is repaired in the sign-off modes alone, and once to its margin, on
# the extracted wires after detailed routing. Before that only misses beyond
# 25 ps are repaired, because the estimates of the tree and of global
# routing read hold on the short scan links 20 to 40 ps worse than
# extraction does, and every stage that repaired to a margin on them added
# buffers that the routed layout did not need (7,918 hold buffers against
# 5,165 with this setting).
TOP_CTS_SETTINGS := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl \
	PRE_CTS_TCL=$(FLOW)/brc_top/clock_prepare.tcl CLOCK_PORT_BUFFER=BUFx12f_ASAP7_75t_SL \
	CLOCK_GATE_CELL=ICGx4_ASAP7_75t_SL \
	CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_slew 60 \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}" \
	CLOCK_TAP_CELL=BUFx12f_ASAP7_75t_SL CLOCK_TAP_SKIP="scan_* cfg_* comp_*" \
	SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL=$(FLOW)/brc_top/clock_spine.tcl FLOW_SDC_FILE=$(abspath $(TOP_SDC)) \
	HOLD_SLACK_MARGIN=-25 STAGE_REPORT_TCL=$(FLOW)/stage_report.tcl

# Repair in the sign-off modes, as in the partition
# After routing, the paths from the top's registers into the partitions'
# inputs are repaired to 6 ps more than the rest, because flat timing reads
# them a few picoseconds worse than the partition's timing view does
# (-1.2 ps at the fast corner with a margin of 2 ps). The hold uncertainty
# of 8 ps at the partitions' clock pins is raised to 14 ps for the repair.
# $(call top_mode_repair,STAGE,ODB,MODE,OPTIONS,HOLD_MARGIN,SETTINGS)
top_mode_repair = $(call orfs,brc_top,$(1)) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final \
	LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl REPAIR_ODB=$(2) REPAIR_ROUTED=$(if $(filter route,$(1)),1,0) \
	MODE=$(3) MODE_SDC_FILE=$(abspath constraints/brc_top.$(3).sdc) REPAIR_ARGS="$(4)" \
	REPAIR_HOLD_OPTIONS="$(REPAIR_HOLD_OPTIONS)" REPAIR_HOLD_CELLS="$(REPAIR_HOLD_CELLS)" REPAIR_HOLD_MARGIN=$(5) $(6) \
	RUN_SCRIPT=$(FLOW)/mode_repair.tcl RUN_LOG_NAME_STEM=repair_$(3) run > /dev/null

# Shift mode times every data input against scan_clk, which says nothing of
# the functional budgets, so its repair leaves alone the two configuration
# control inputs whose logic already fills their functional budget.
# comp_ready, which once did too, had over 100 ps of setup to spare once
# the composite pins stood over the SRAM pairs, and needs its hold padded
# while shifting (-14.4 ps at FF without), which leaves it about 2 ps.
TOP_CONTROL_INPUTS := cfg_in_valid cfg_out_ready
TOP_SHIFT_REPAIR := REPAIR_KEEP_INPUTS="$(TOP_CONTROL_INPUTS)" REPAIR_KEEP_SYNCHRONIZERS=1
TOP_PARTITION_MARGIN := REPAIR_PARTITION_CLOCK_PINS="u_band*/core_clk u_band*/rx_clk u_band*/scan_clk" \
	REPAIR_PARTITION_HOLD_UNCERTAINTY=14
# While shifting, the paths from the data inputs to the top's registers are
# repaired to 20 ps, which covers the earlier mean scan_clk arrival that flat
# timing counts their budgets from. The partitions' registers move with that
# mean, but a lane input still read 0.3 ps short flat at 14 ps, so the
# partitions' scan_clk pins get 16 ps in this mode.
TOP_SHIFT_INPUT_MARGIN := REPAIR_PARTITION_CLOCK_PINS="u_band*/scan_clk" REPAIR_PARTITION_HOLD_UNCERTAINTY=16 \
	REPAIR_INPUT_PORTS="cfg_in_data[*] comp_ready scan_in[*]" REPAIR_INPUT_HOLD_UNCERTAINTY=20

# The last shift-mode hold misses on the routed top are padded at their
# endpoints' data pins, after both repairs (flow/hold_eco.tcl).
TOP_HOLD_ECO := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl REPAIR_ODB=5_2_route.odb MODE=shift \
	MODE_SDC_FILE=$(abspath constraints/brc_top.shift.sdc) HOLD_ECO_MARGIN=4 HOLD_ECO_MAX_CELLS=4 \
	HOLD_ECO_CELL=HB1xp67_ASAP7_75t_R RUN_SCRIPT=$(FLOW)/hold_eco.tcl RUN_LOG_NAME_STEM=hold_eco

# Global route
# Setup repair removes no buffers here, since those may be hold cells of the
# shift mode, which this stage does not see.
TOP_GRT_SETTINGS := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl HOLD_SLACK_MARGIN=-25 SKIP_BUFFER_REMOVAL=1 \
	POST_GLOBAL_ROUTE_TCL=$(FLOW)/stage_report.tcl

# The partitions' spine taps take the flavor that evens out their clock
# pins on the routed wires (flow/spine_trim.tcl), ahead of fill.
TOP_SPINE_TRIM := LAYER_PARASITICS_FILE=$(FLOW)/wire_rc.tcl TRIM_ODB=5_route.odb \
	MODE_SDC_FILE=$(abspath constraints/brc_top.func.sdc) RUN_SCRIPT=$(FLOW)/spine_trim.tcl RUN_LOG_NAME_STEM=spine_trim

# Detailed route, fill, the final report and the GDS with the partitions'
# layout merged in
TOP_FINISH_SETTINGS := PRE_FINAL_REPORT_TCL=$(FLOW)/brc_top/supply_rc.tcl \
	POST_FINAL_REPORT_TCL=$(FLOW)/final_report.tcl STAGE_REPORT_TCL=$(FLOW)/stage_report.tcl \
	ADDITIONAL_GDS=$(STAGE_ROOT)/brc_band/final/brc_band.gds

# Keys
# This file holds the settings of all these stages, so it is an input of the
# first one.
TOP_ROUTE_HOOKS := $(addprefix $(FLOW)/,route_top.mk wire_rc.tcl pre_cts.tcl clock_taps.tcl scan_reorder.tcl \
	scan_procs.tcl mode_repair.tcl hold_eco.tcl stage_report.tcl) tools/tools.mk
$(eval $(call key,brc_top,cts,$(TOP)/keys/place.key $(TOP_ROUTE_HOOKS)))
$(eval $(call key,brc_top,grt,$(TOP)/keys/cts.key))
$(eval $(call key,brc_top,route,$(TOP)/keys/grt.key))
$(eval $(call key,brc_top,finish,$(TOP)/keys/route.key $(FLOW)/final_report.tcl $(FLOW)/spine_trim.tcl))

$(TOP)/cts/4_cts.odb: $(TOP)/keys/cts.key $(TOP)/place/3_place.odb
	$(call fresh,$(@D),$(TOP)/place/3_place.odb $(TOP)/place/3_place.sdc)
	$(call orfs,brc_top,cts) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_CTS_SETTINGS) do-4_1_cts
	$(call top_mode_repair,cts,4_1_cts.odb,shift,-hold,-25,$(TOP_SHIFT_REPAIR))
	$(call top_mode_repair,cts,4_1_cts.odb,func,-skip_buffer_removal,-25)
	$(call orfs,brc_top,cts) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_CTS_SETTINGS) do-4_cts

$(TOP)/grt/5_1_grt.odb: $(TOP)/keys/grt.key $(TOP)/cts/4_cts.odb
	$(call fresh,$(@D),$(TOP)/cts/4_cts.odb $(TOP)/cts/4_cts.sdc)
	$(call orfs,brc_top,grt) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_GRT_SETTINGS) do-5_1_grt

$(TOP)/route/5_route.odb: $(TOP)/keys/route.key $(TOP)/grt/5_1_grt.odb
	$(call fresh,$(@D),$(TOP)/grt/5_1_grt.odb $(TOP)/grt/5_1_grt.sdc $(TOP)/grt/route.guide)
	$(call orfs,brc_top,route) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final do-5_2_route
	$(call top_mode_repair,route,5_2_route.odb,shift,-hold,2,$(TOP_SHIFT_REPAIR) $(TOP_SHIFT_INPUT_MARGIN))
	$(call top_mode_repair,route,5_2_route.odb,func,-skip_buffer_removal,4,$(TOP_PARTITION_MARGIN))
	$(call orfs,brc_top,route) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_HOLD_ECO) run > /dev/null
	$(call orfs,brc_top,route) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/finish/6_final.gds: $(TOP)/keys/finish.key $(TOP)/route/5_route.odb
	$(call fresh,$(@D),$(TOP)/route/5_route.odb $(TOP)/route/5_route.sdc)
	$(call orfs,brc_top,finish) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_SPINE_TRIM) run > /dev/null
	$(call orfs,brc_top,finish) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final $(TOP_FINISH_SETTINGS) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views
# As for the partition: Liberty in one session a corner, from constraints
# without drivers and derates, and the SPEF of the one set of extraction
# rules under both corners' names. The GDS holds the partitions' layout.
$(eval $(call key,brc_top,final,$(TOP)/keys/finish.key $(TOP_VIEWS_SDC) $(FLOW)/mode_timing.tcl))

$(TOP)/final/brc_top.gds: $(TOP)/keys/final.key $(TOP)/finish/6_final.gds
	$(call fresh,$(@D),$(TOP)/finish/6_final.odb $(TOP)/finish/6_final.spef)
	echo 'set ::clock_tree_built 1' > $(@D)/6_final.sdc
	echo 'source $(abspath $(TOP_VIEWS_SDC))' >> $(@D)/6_final.sdc
	for corner in slow fast typical; do \
		$(call orfs,brc_top,final) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final ABSTRACT_SOURCE=6_final \
			CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(TOP)/finish/6_final.def $(@D)/brc_top.def
	cp $(TOP)/finish/6_final.v $(@D)/brc_top.v
	cp $(TOP)/finish/6_final.spef $(@D)/brc_top_slow.spef
	cp $(TOP)/finish/6_final.spef $(@D)/brc_top_fast.spef
	for mode in func shift; do \
		$(call orfs,brc_top,final) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final MODE=$$mode \
			MODE_SDC_FILE=$(abspath constraints/brc_top.$$mode.sdc) RUN_SCRIPT=$(FLOW)/mode_timing.tcl \
			RUN_LOG_NAME_STEM=timing_$$mode run > /dev/null || exit 1; \
	done
	cat $(@D)/reports/timing_func.txt $(@D)/reports/timing_shift.txt
	mkdir -p $(@D)/constraints
	cp $(TOP_CONSTRAINTS) $(@D)/constraints/
	cp $(TOP)/finish/6_final.gds $@

brc_top-cts: $(TOP)/cts/4_cts.odb
brc_top-grt: $(TOP)/grt/5_1_grt.odb
brc_top-route: $(TOP)/route/5_route.odb
brc_top-finish: $(TOP)/finish/6_final.gds
brc_top-final: $(TOP)/final/brc_top.gds
.PHONY: brc_top-cts brc_top-grt brc_top-route brc_top-finish brc_top-final
