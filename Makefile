# Synthesis and layout of cappadocia-brc, the band partition first, then the top
#
#   make                  both levels routed, with their hand-off views
#   make ci               the landing checks (see CI below)
#   make signoff          both levels to GDS, the sign-off command and our own
#                         checks (SIGNOFF_FLAGS=--release applies the release bars)
#   make pictures         pictures of both placed levels
#   make figures          the routed top for the documents
#   make brc_band-power   the partition's power on the workload, placed (see flow/power.mk)
#   make bench-units      the unit benches in the simulator (tb/benches.mk)
#   make LEVEL-STAGE      one stage and those before it (brc_band-place, brc_top-floorplan)
#
# A stage runs again only when the content of its inputs changes. Each one
# has a key file, the hash of its inputs and settings, which is rewritten
# only when that hash changes, so that make's dates follow content.

# The stock flow's install, where a machine does not say
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

BUILD := build
STAGE_ROOT := $(abspath $(BUILD))
THREADS := 4
FLOW := $(CURDIR)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BAND := $(BUILD)/brc_band
TOP := $(BUILD)/brc_top

BAND_DESIGN ?= designs/brc_band.json
TOP_DESIGN ?= designs/brc_top.json
BAND_SDC ?= constraints/brc_band.flow.sdc
BAND_VIEWS_SDC ?= constraints/brc_band.views.sdc
TOP_SDC ?= constraints/brc_top.flow.sdc
TOP_VIEWS_SDC ?= constraints/brc_top.views.sdc
# Each level's stages follow its own constraints only, so that an edit of the
# top's constraints leaves the routed partition alone.
BAND_CONSTRAINTS := $(sort $(wildcard constraints/brc_band.*.sdc) $(BAND_SDC) $(BAND_VIEWS_SDC))
TOP_CONSTRAINTS := $(sort $(wildcard constraints/brc_top.*.sdc) $(TOP_SDC) $(TOP_VIEWS_SDC))

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: all ci ci-signoff ci-signoff-band ci-signoff-top ci-place ci-early ci-early-band ci-early-top
.PHONY: ci-floorplan ci-equivalence figures clean FORCE
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: $(BAND)/final/brc_band.lef $(TOP)/final/brc_top.gds

# Keys
# $(call key,LEVEL,STAGE,INPUTS,SETTINGS)
define key
$(BUILD)/$(1)/keys/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4) $(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# The stock flow in one stage's folder
# Its steps run one after another even under make -j, whose jobs they would
# otherwise share.
# $(call orfs,LEVEL,STAGE)
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/$(1)/config.mk \
	WORK_HOME=$(STAGE_ROOT)/$(1) RESULTS_DIR=$(STAGE_ROOT)/$(1)/$(2) LOG_DIR=$(STAGE_ROOT)/$(1)/$(2)/logs \
	REPORTS_DIR=$(STAGE_ROOT)/$(1)/$(2)/reports OBJECTS_DIR=$(STAGE_ROOT)/$(1)/objects \
	NUM_CORES=$(THREADS) $(ORFS_TOOLS) \
	SYNTH_NETLIST_FILES=$(STAGE_ROOT)/$(1)/synth/$(1).v SDC_FILE=$(STAGE_ROOT)/$(1)/synth/flow.sdc

# A stage starts from a clean folder with its predecessor's database
# $(call fresh,DIR,FILES)
fresh = rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/

BAND_HOOKS := $(FLOW)/strip.tcl $(FLOW)/scan_swap.tcl $(wildcard $(FLOW)/brc_band/*)
TOP_HOOKS := $(FLOW)/strip.tcl $(FLOW)/scan_swap.tcl $(wildcard $(FLOW)/brc_top/*)

# Synthesis
# Deep datapaths are built apart, which keeps their fast adder forms.
BAND_APART := brc_cordic
TOP_APART := brc_synth_filter brc_fusion brc_idft8

# The design files less their bench lists, so that a new bench run leaves
# the layout alone
$(BUILD)/%/keys/design.json: designs/%.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design.pop("bench", None); \
		print(json.dumps(design, indent=1, sort_keys=True))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call key,brc_band,synth,$(BAND)/keys/design.json $(call design_files,$(BAND_DESIGN)) tools/synth.tcl \
	$(BAND_CONSTRAINTS),$(BAND_SDC) $(BAND_APART)))
$(eval $(call key,brc_top,synth,$(TOP)/keys/design.json $(call design_files,$(TOP_DESIGN)) tools/synth.tcl \
	$(TOP_CONSTRAINTS),$(TOP_SDC) $(TOP_APART)))

$(BAND)/synth/brc_band.v: SYNTH_APART = $(BAND_APART)
$(TOP)/synth/brc_top.v: SYNTH_APART = $(TOP_APART)

$(BAND)/synth/brc_band.v: $(BAND)/keys/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(BAND_DESIGN),$(BAND_SDC),$(@D))
	echo 'source $(abspath $(BAND_SDC))' > $(@D)/flow.sdc

$(TOP)/synth/brc_top.v: $(TOP)/keys/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(TOP_DESIGN),$(TOP_SDC),$(@D),brc_band)
	echo 'source $(abspath $(TOP_SDC))' > $(@D)/flow.sdc

# Partition
$(eval $(call key,brc_band,floorplan,$(BAND)/keys/synth.key $(BAND_HOOKS)))
$(eval $(call key,brc_band,gplace,$(BAND)/keys/floorplan.key $(FLOW)/post_global_place.tcl $(FLOW)/port_registers.tcl \
	$(FLOW)/spare_cells.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/scan_procs.tcl))
$(eval $(call key,brc_band,place,$(BAND)/keys/gplace.key $(FLOW)/place_report.tcl))

$(BAND)/floorplan/2_floorplan.odb: $(BAND)/keys/floorplan.key $(BAND)/synth/brc_band.v
	rm -rf $(@D)
	$(call orfs,brc_band,floorplan) do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
		do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(BAND)/gplace/3_3_place_gp.odb: $(BAND)/keys/gplace.key $(BAND)/floorplan/2_floorplan.odb
	$(call fresh,$(@D),$(BAND)/floorplan/2_floorplan.odb $(BAND)/floorplan/2_floorplan.sdc)
	$(call orfs,brc_band,gplace) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BAND)/place/3_place.odb: $(BAND)/keys/place.key $(BAND)/gplace/3_3_place_gp.odb
	$(call fresh,$(@D),$(BAND)/gplace/3_3_place_gp.odb $(BAND)/floorplan/2_floorplan.sdc)
	$(call orfs,brc_band,place) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Partition after placement, to the routed layout and its views
include flow/route.mk

# Top
$(eval $(call key,brc_top,floorplan,$(TOP)/keys/synth.key $(BAND)/keys/final.key $(TOP_HOOKS)))
$(eval $(call key,brc_top,gplace,$(TOP)/keys/floorplan.key $(FLOW)/post_global_place.tcl $(FLOW)/spare_cells.tcl \
	$(FLOW)/scan_stitch.tcl $(FLOW)/scan_procs.tcl))
$(eval $(call key,brc_top,place,$(TOP)/keys/gplace.key $(FLOW)/place_report.tcl))

$(TOP)/floorplan/2_floorplan.odb: $(TOP)/keys/floorplan.key $(TOP)/synth/brc_top.v $(BAND)/final/brc_band.lef
	rm -rf $(@D)
	$(call orfs,brc_top,floorplan) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final \
		do-yosys-canonicalize do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
		do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP)/gplace/3_3_place_gp.odb: $(TOP)/keys/gplace.key $(TOP)/floorplan/2_floorplan.odb
	$(call fresh,$(@D),$(TOP)/floorplan/2_floorplan.odb $(TOP)/floorplan/2_floorplan.sdc)
	$(call orfs,brc_top,gplace) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/place/3_place.odb: $(TOP)/keys/place.key $(TOP)/gplace/3_3_place_gp.odb
	$(call fresh,$(@D),$(TOP)/gplace/3_3_place_gp.odb $(TOP)/floorplan/2_floorplan.sdc)
	$(call orfs,brc_top,place) PARTITION_VIEWS=$(STAGE_ROOT)/brc_band/final \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Top after placement, to the routed layout and its hand-off files
include flow/route_top.mk

# Pictures of the placed levels, drawn by OpenROAD from the DEF
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(BAND)/place/brc_band.png: $(BAND)/place/3_place.odb $(FLOW)/picture.tcl
	PICTURE_LEFS='$(CELL_LEFS)' PICTURE_DEF=$(BAND)/place/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(FLOW)/picture.tcl > $(@D)/picture.log 2>&1
$(TOP)/place/brc_top.png: $(TOP)/place/3_place.odb $(FLOW)/picture.tcl
	PICTURE_LEFS='$(CELL_LEFS) $(BAND)/final/brc_band.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef' \
		PICTURE_DEF=$(TOP)/place/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=2400 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(FLOW)/picture.tcl > $(@D)/picture.log 2>&1
pictures: $(BAND)/place/brc_band.png $(TOP)/place/brc_top.png
.PHONY: pictures

# The routed top at document size
doc/figures/brc_top_routed.png: $(TOP)/final/brc_top.gds $(FLOW)/picture.tcl
	mkdir -p $(@D)
	PICTURE_LEFS='$(CELL_LEFS) $(BAND)/final/brc_band.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef' \
		PICTURE_DEF=$(TOP)/final/brc_top.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(FLOW)/picture.tcl > $(TOP)/final/figure.log 2>&1
figures: doc/figures/brc_top_routed.png

# Stage names as targets
brc_band-synth: $(BAND)/synth/brc_band.v
brc_band-floorplan: $(BAND)/floorplan/2_floorplan.odb
brc_band-gplace: $(BAND)/gplace/3_3_place_gp.odb
brc_band-place: $(BAND)/place/3_place.odb
brc_band-final: $(BAND)/final/brc_band.lef
brc_top-synth: $(TOP)/synth/brc_top.v
brc_top-floorplan: $(TOP)/floorplan/2_floorplan.odb
brc_top-gplace: $(TOP)/gplace/3_3_place_gp.odb
brc_top-place: $(TOP)/place/3_place.odb
.PHONY: brc_band-synth brc_band-floorplan brc_band-gplace brc_band-place brc_band-final
.PHONY: brc_top-synth brc_top-floorplan brc_top-gplace brc_top-place

# CI
# Sign-off's checks that need no layout, the partition through global
# placement with its checks, the early sign-off of both levels (the
# partition on its placed DEF, the top on its netlist), the floorplan check
# of the placed partition and the equivalence of its netlist with the RTL.
# Every step fails the landing. The steps are independent but for the
# placement, so .ci/run runs three at a time, four threads each.
CI := $(BUILD)/ci
CI_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF := signoff

ci: ci-signoff ci-place ci-early ci-floorplan ci-equivalence bench-units

ci-signoff: ci-signoff-band ci-signoff-top
ci-signoff-band:
	$(SIGNOFF) run signoff/brc_band.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/so_band
ci-signoff-top:
	$(SIGNOFF) run signoff/brc_top.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/so_top

ci-place: $(BAND)/gplace/3_3_place_gp.odb
	echo 'source $(abspath $(BAND_SDC))' > $(BAND)/gplace/checks.sdc
	$(call orfs,brc_band,gplace) CHECK_ODB=3_3_place_gp.odb CHECK_SDC=checks.sdc \
		RUN_SCRIPT=$(FLOW)/checks.tcl RUN_LOG_NAME_STEM=checks run
	cat $(BAND)/gplace/reports/checks.txt

$(BAND)/gplace/3_3_place_gp.def: $(BAND)/gplace/3_3_place_gp.odb $(FLOW)/write_def.tcl
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(call router_session,$(FLOW)/write_def.tcl)

ci-early: ci-early-band ci-early-top
ci-early-band: $(BAND)/gplace/3_3_place_gp.def
	$(SIGNOFF) run signoff/brc_band.toml --early $< -j $(THREADS) --out $(CI)/early_band
ci-early-top: $(TOP)/synth/brc_top.v
	$(SIGNOFF) run signoff/brc_top.toml --early $< -j $(THREADS) --out $(CI)/early_top

ci-floorplan: $(BAND)/gplace/3_3_place_gp.def
	python3 scripts/check_floorplan.py brc_band $<

ci-equivalence: $(BAND)/gplace/3_3_place_gp.odb
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $(BAND)/gplace/3_3_place_gp_no_scan_out.v) \
		DROP_PORTS='scan_out*' BYPASS_INSTS='scan_lockup_*' $(call router_session,$(FLOW)/export_netlist.tcl)
	$(call equivalence,$(BAND_DESIGN),$(BAND)/gplace/3_3_place_gp_no_scan_out.v,$(BAND)/synth/stages,$(BAND)/equivalence)

# Sign-off
# Both levels from their sources to GDS, the sign-off command on the
# partition and then on the top, which reads the partition's verdict and
# views, and our own checks on the routed levels and the RTL. Every step
# runs, so that one pass shows all that fails. It takes a few hours and runs
# outside CI. The bump feed points in the top's configuration are
# committed, and must match the layout at hand.
signoff: $(BAND)/final/brc_band.lef $(TOP)/final/brc_top.gds
	python3 scripts/bump_sources.py $(TOP)/final/brc_top.def --out $(BUILD)/brc_top.bumps.toml
	cmp $(BUILD)/brc_top.bumps.toml signoff/brc_top.bumps.toml
	status=0; \
	$(SIGNOFF) run signoff/brc_band.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/brc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks-routed checks-reset-early || status=1; \
	exit $$status
.PHONY: signoff

clean:
	rm -rf $(BAND) $(TOP) $(CI)

FORCE:

# The project's own checks
include scripts/checks.mk

# Unit benches
include tb/benches.mk

# Power of the partition on the workload, placed or routed
include flow/power.mk
