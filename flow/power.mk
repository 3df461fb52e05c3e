# Power of the partition on the bench's workload, at the typical corner
#
#   make brc_band-power      the placed partition, with parasitics estimated from placement
#   make brc_band-power POWER_ODB=build/brc_band/final/6_final.odb \
#       POWER_SPEF=build/brc_band/final/6_final.spef POWER_DIR=build/brc_band/power_routed
#
# Writes POWER_DIR/instances.tsv (sign-off's columns and each register's
# clock-pin power) and POWER_DIR/breakdown.rst and .tsv.

POWER_ODB ?= $(BAND)/place/3_place.odb
POWER_SPEF ?=
POWER_DIR ?= $(BAND)/power
POWER_SDC ?= constraints/brc_band.func.sdc
POWER_MIN_ANNOTATED_PCT ?= 95
# Slew at the register clock pins before the tree is built, the median of
# the routed partition of release 1.1 at the typical corner
POWER_CLOCK_SLEW ?= 0.019

POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
POWER_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_SCRIPTS := $(FLOW)/export_netlist.tcl $(FLOW)/power_ports.tcl $(FLOW)/power.tcl $(FLOW)/wire_rc.tcl \
	scripts/power_activity.py scripts/power_dump.sv scripts/power_breakdown.py tb/brc_band_tb.sv

.PHONY: brc_band-power
brc_band-power: $(POWER_DIR)/breakdown.tsv

# Netlist, workload and activity
# The workload runs on the layout's own netlist, so that the buffers and
# the stitched scan chains that the layout added get their activity too.
$(POWER_DIR)/activity/activity.tsv: $(POWER_ODB) $(POWER_SCRIPTS)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	ODB_FILE=$(abspath $(POWER_ODB)) NETLIST_FILE=$(abspath $(POWER_DIR))/brc_band.v DROP_PORTS= \
		$(call router_session,$(FLOW)/export_netlist.tcl) > $(POWER_DIR)/netlist.log 2>&1
	SIMULATOR='$(SIMULATOR)' python3 scripts/power_activity.py --netlist $(POWER_DIR)/brc_band.v --out $(POWER_DIR)/activity

# Power and its breakdown
$(POWER_DIR)/breakdown.tsv: $(POWER_DIR)/activity/activity.tsv $(POWER_SDC) $(POWER_SPEF) flow/power.mk
	LIB_FILES='$(POWER_LIBS)' ODB_FILE=$(abspath $(POWER_ODB)) SDC_FILE=$(abspath $(POWER_SDC)) \
		PORTS_SDC=$(abspath $(POWER_DIR))/mode.sdc $(call router_session,$(FLOW)/power_ports.tcl) > $(POWER_DIR)/ports.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/ports.log; exit 1; }
	LIB_FILES='$(POWER_LIBS)' ODB_FILE=$(abspath $(POWER_ODB)) SPEF_FILE=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
		PLATFORM_DIR=$(PLATFORM_DIR) WIRE_RC_FILE=$(FLOW)/wire_rc.tcl PORTS_SDC=$(abspath $(POWER_DIR))/mode.sdc \
		ACTIVITY_FILE=$(abspath $<) POWER_DIR=$(abspath $(POWER_DIR)) MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) CLOCK_SLEW=$(POWER_CLOCK_SLEW) \
		$(call router_session,$(FLOW)/power.tcl) > $(POWER_DIR)/power.log 2>&1 \
		|| { grep -v STA-1212 $(POWER_DIR)/power.log | tail -20; exit 1; }
	grep '^Power:' $(POWER_DIR)/power.log
	python3 scripts/power_breakdown.py $(POWER_DIR)/instances.tsv --netlist $(POWER_DIR)/brc_band.v \
		$(addprefix --lef ,$(POWER_LEFS)) --out $(POWER_DIR)/breakdown
