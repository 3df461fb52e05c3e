# The project's own checks, one target each, with reports in build/checks/STAGE
#
# CHECK_STAGE picks the inputs: the placed levels (the default) or the routed
# ones with their extracted parasitics. checks-routed runs every check on the
# routed levels. SIMULATOR and ROUTER come from the tools' make include.

CHECKS := $(BUILD)/checks
CHECK_PLACED := $(CHECKS)/placed
CHECK_STAGE ?= placed
CHECK_OUT := $(CHECKS)/$(CHECK_STAGE)
CHECK_TOOLS = SIMULATOR='$(SIMULATOR)' ROUTER='$(ROUTER)'

# Inputs
# A placed level has no clock tree, so the timing and Gray spread checks
# take ideal clocks there. The clock check always propagates. The chains are
# stitched by location after global placement and again by clock leaf once
# the tree is built, so each stage compares with the report of the
# stitching that it holds.
ifeq ($(CHECK_STAGE),placed)
BAND_CHECK_NETLIST ?= $(CHECK_PLACED)/brc_band.v
TOP_CHECK_NETLIST ?= $(CHECK_PLACED)/brc_top.v
BAND_CHECK_DEF ?= $(BAND)/place/3_place.def
TOP_CHECK_DEF ?= $(TOP)/place/3_place.def
BAND_CHECK_SPEF_SLOW ?= $(CHECK_PLACED)/brc_band.spef
BAND_CHECK_SPEF_FAST ?= $(CHECK_PLACED)/brc_band.spef
TOP_CHECK_SPEF_SLOW ?= $(CHECK_PLACED)/brc_top.spef
TOP_CHECK_SPEF_FAST ?= $(CHECK_PLACED)/brc_top.spef
CHECK_CLOCKS ?= ideal
BAND_CHAINS ?= $(BAND)/gplace/reports/scan_chains.txt
TOP_CHAINS ?= $(TOP)/gplace/reports/scan_chains.txt
else ifeq ($(CHECK_STAGE),routed)
BAND_CHECK_NETLIST ?= $(BAND)/final/brc_band.v
TOP_CHECK_NETLIST ?= $(TOP)/final/brc_top.v
BAND_CHECK_DEF ?= $(BAND)/final/brc_band.def
TOP_CHECK_DEF ?= $(TOP)/final/brc_top.def
BAND_CHECK_SPEF_SLOW ?= $(BAND)/final/brc_band_slow.spef
BAND_CHECK_SPEF_FAST ?= $(BAND)/final/brc_band_fast.spef
TOP_CHECK_SPEF_SLOW ?= $(TOP)/final/brc_top_slow.spef
TOP_CHECK_SPEF_FAST ?= $(TOP)/final/brc_top_fast.spef
CHECK_CLOCKS ?= propagated
BAND_CHAINS ?= $(BAND)/cts/reports/scan_chains.txt
TOP_CHAINS ?= $(TOP)/cts/reports/scan_chains.txt
else
$(error CHECK_STAGE is placed or routed, not '$(CHECK_STAGE)')
endif
CHECK_BENCH ?= tb/brc_top_tb.sv
# Spare cells: the report of each level's spare step, or the DEF of a base
# layout whose spares must keep their places
BAND_SPARES ?= --plan $(BAND)/gplace/reports/spare_cells.txt
TOP_SPARES ?= --plan $(TOP)/gplace/reports/spare_cells.txt

FLAT_INPUTS = --top-netlist $(TOP_CHECK_NETLIST) --band-netlist $(BAND_CHECK_NETLIST) \
	--top-spef slow=$(TOP_CHECK_SPEF_SLOW) --top-spef fast=$(TOP_CHECK_SPEF_FAST) \
	--band-spef slow=$(BAND_CHECK_SPEF_SLOW) --band-spef fast=$(BAND_CHECK_SPEF_FAST)
FLAT_FILES = $(TOP_CHECK_NETLIST) $(BAND_CHECK_NETLIST) $(sort $(TOP_CHECK_SPEF_SLOW) $(TOP_CHECK_SPEF_FAST) \
	$(BAND_CHECK_SPEF_SLOW) $(BAND_CHECK_SPEF_FAST))

.PHONY: checks checks-routed checks-scan checks-reset checks-reset-early
.PHONY: checks-utilization checks-gray checks-clocks checks-timing checks-bench checks-bad-inputs mutant-proofs
.PHONY: checks-abstract checks-spares

checks: checks-scan checks-reset checks-utilization checks-gray checks-clocks checks-timing checks-bench \
	$(if $(filter placed,$(CHECK_STAGE)),checks-reset-early) $(if $(filter routed,$(CHECK_STAGE)),checks-abstract checks-spares)

# Every check on the routed levels, all of them run even when one fails
BAND_ROUTED := $(addprefix $(BAND)/final/brc_band,.v .def _slow.spef _fast.spef)
TOP_ROUTED := $(addprefix $(TOP)/final/brc_top,.v .def _slow.spef _fast.spef)

checks-routed: $(BAND_ROUTED) $(TOP_ROUTED) $(BAND)/final/brc_band.lef
	$(MAKE) --no-print-directory -k CHECK_STAGE=routed checks

$(BAND_ROUTED): $(BAND)/final/brc_band.lef ;
$(TOP_ROUTED): $(TOP)/final/brc_top.gds ;

# Placed levels: netlist and estimated parasitics
$(CHECK_PLACED)/%.v: $(BUILD)/%/place/3_place.odb $(FLOW)/export_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@) DROP_PORTS= \
		$(call router_session,$(FLOW)/export_netlist.tcl) > $(@:.v=.netlist.log) 2>&1

$(CHECK_PLACED)/%.spef: $(BUILD)/%/place/3_place.odb scripts/estimate_parasitics.py scripts/estimate_parasitics.tcl
	$(CHECK_TOOLS) python3 scripts/estimate_parasitics.py $* --odb $< --spef $@

$(CHECK_PLACED)/brc_top.spef: $(BAND)/final/brc_band.lef

$(BAND)/place/3_place.def $(TOP)/place/3_place.def: %/3_place.def: %/3_place.odb ;

# Scan shift through every chain of both levels
checks-scan: $(BAND_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(BAND_CHAINS) $(TOP_CHAINS)
	status=0; \
	$(CHECK_TOOLS) python3 scripts/check_scan_shift.py brc_band --netlist $(BAND_CHECK_NETLIST) \
		--chains $(BAND_CHAINS) --out $(CHECK_OUT)/scan_brc_band || status=1; \
	$(CHECK_TOOLS) python3 scripts/check_scan_shift.py brc_top --netlist $(TOP_CHECK_NETLIST) \
		--chains $(TOP_CHAINS) --band-netlist $(BAND_CHECK_NETLIST) --band-chains $(BAND_CHAINS) \
		--out $(CHECK_OUT)/scan_brc_top || status=1; \
	exit $$status

# No unknown control output after reset
checks-reset: $(BAND_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	status=0; \
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_band netlist --netlist $(BAND_CHECK_NETLIST) \
		--out $(CHECK_OUT)/reset_brc_band || status=1; \
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_top netlist --netlist $(TOP_CHECK_NETLIST) \
		--band-netlist $(BAND_CHECK_NETLIST) --out $(CHECK_OUT)/reset_brc_top || status=1; \
	exit $$status

# The same on the RTL and the synthesized netlists, which no layout stage
# changes
checks-reset-early: $(BAND)/synth/brc_band.v $(TOP)/synth/brc_top.v
	status=0; \
	for level in brc_band brc_top; do \
		$(CHECK_TOOLS) python3 scripts/check_reset_x.py $$level rtl --out $(CHECKS)/reset_$${level}_rtl || status=1; \
	done; \
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_band netlist --netlist $(BAND)/synth/brc_band.v \
		--out $(CHECKS)/reset_brc_band_synth || status=1; \
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_top netlist --netlist $(TOP)/synth/brc_top.v \
		--band-netlist $(BAND)/synth/brc_band.v --out $(CHECKS)/reset_brc_top_synth || status=1; \
	exit $$status

# SLVT share and utilization of the whole strip
checks-utilization: $(BAND_CHECK_DEF) $(TOP_CHECK_DEF) $(BAND)/final/brc_band.lef
	python3 scripts/check_utilization.py --band-def $(BAND_CHECK_DEF) --top-def $(TOP_CHECK_DEF) \
		--band-lef $(BAND)/final/brc_band.lef --out $(CHECK_OUT)/utilization

# Flat across both levels: Gray pointer spread, clock trees, timing
checks-gray: $(FLAT_FILES)
	$(CHECK_TOOLS) python3 scripts/check_gray_spread.py $(FLAT_INPUTS) --clocks $(CHECK_CLOCKS) --out $(CHECK_OUT)/gray

checks-clocks: $(FLAT_FILES)
	$(CHECK_TOOLS) python3 scripts/check_clock_tree.py $(FLAT_INPUTS) --out $(CHECK_OUT)/clocks

checks-timing: $(FLAT_FILES)
	$(CHECK_TOOLS) python3 scripts/check_flat_timing.py $(FLAT_INPUTS) --clocks $(CHECK_CLOCKS) --out $(CHECK_OUT)/timing

# The top's bench on both levels' netlists, for alignment at both skew
# extremes and the correction loop after a phase step
# The partition's outline and pins, which the top was built with
BAND_CHECK_LEF ?= $(BAND)/final/brc_band.lef

checks-abstract: $(BAND_CHECK_LEF)
	python3 scripts/check_abstract.py $< --out $(CHECK_OUT)/abstract

# Spare cells of both levels, in their clusters or where the base layout has them
checks-spares: $(BAND_CHECK_DEF) $(TOP_CHECK_DEF)
	status=0; \
	python3 scripts/check_spares.py brc_band $(BAND_CHECK_DEF) $(BAND_SPARES) --out $(CHECK_OUT)/spares_brc_band || status=1; \
	python3 scripts/check_spares.py brc_top $(TOP_CHECK_DEF) $(TOP_SPARES) --out $(CHECK_OUT)/spares_brc_top || status=1; \
	exit $$status

checks-bench: $(BAND_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(CHECK_BENCH)
	$(CHECK_TOOLS) python3 scripts/check_netlist_bench.py --netlist $(TOP_CHECK_NETLIST) \
		--band-netlist $(BAND_CHECK_NETLIST) --bench $(CHECK_BENCH) --out $(CHECK_OUT)/bench

# Every check on its deliberately bad input, each of which must give FAIL
# (exit code 1), not PASS and not a check that could not run
BAD := tests/cases/checks
BAD_FLAT = --top-netlist $(BAD)/flat_skewed/brc_top.v --band-netlist $(BAD)/flat_skewed/brc_band.v \
	--top-spef slow=none --top-spef fast=none --band-spef slow=none --band-spef fast=none \
	--sdc func=$(BAD)/flat_skewed/constraints.sdc --sdc shift=$(BAD)/flat_skewed/constraints.sdc
# Late arrivals within the skew limit, early against late beyond it
BAD_OCV = --top-netlist $(BAD)/clock_ocv/brc_top.v --band-netlist $(BAD)/flat_skewed/brc_band.v \
	--top-spef slow=none --top-spef fast=none --band-spef slow=none --band-spef fast=none \
	--sdc func=$(BAD)/clock_ocv/constraints.sdc

checks-bad-inputs: $(BAND_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(CHECK_TOOLS) python3 scripts/check_scan_shift.py brc_band --netlist $(BAND_CHECK_NETLIST) \
		--chains $(BAD)/scan_chains_wrong.txt --out $(CHECKS)/bad/scan; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_band netlist --netlist $(BAD)/reset_x_band_stub.v \
		--out $(CHECKS)/bad/reset; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_reset_x.py brc_top netlist --netlist $(BAD)/reset_x_top_stub.v \
		--band-netlist $(BAND_CHECK_NETLIST) --out $(CHECKS)/bad/reset_top; test $$? -eq 1
	python3 scripts/check_utilization.py --band-def $(BAD)/utilization_band.def --top-def $(BAD)/utilization_top.def \
		--band-lef $(BAD)/utilization_band.lef --out $(CHECKS)/bad/utilization; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_gray_spread.py $(BAD_FLAT) --out $(CHECKS)/bad/gray; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_clock_tree.py $(BAD_FLAT) --out $(CHECKS)/bad/clocks; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_clock_tree.py $(BAD_OCV) --out $(CHECKS)/bad/clocks_ocv; test $$? -eq 1
	$(CHECK_TOOLS) python3 scripts/check_flat_timing.py $(BAD_FLAT) --out $(CHECKS)/bad/timing; test $$? -eq 1
	mkdir -p $(CHECKS)/bad
	sed -f $(BAD)/bench_cut_band5.sed $(TOP_CHECK_NETLIST) > $(CHECKS)/bad/brc_top_cut.v
	! cmp -s $(TOP_CHECK_NETLIST) $(CHECKS)/bad/brc_top_cut.v
	$(CHECK_TOOLS) python3 scripts/check_netlist_bench.py --netlist $(CHECKS)/bad/brc_top_cut.v \
		--band-netlist $(BAND_CHECK_NETLIST) --run phase_step --out $(CHECKS)/bad/bench; test $$? -eq 1
	scripts/prove_mutant.sh derotator_limited_valid $(CHECKS)/bad/proof; test $$? -eq 1
	for name in $(MUTANT_PROOF_BAD); do \
		scripts/prove_mutant.sh $$name $(CHECKS)/bad/$$name; test $$? -eq 1 || exit 1; \
	done
	sed -f $(BAD)/abstract_moved.sed $(BAND)/final/brc_band.lef > $(CHECKS)/bad/brc_band_moved.lef
	! cmp -s $(BAND)/final/brc_band.lef $(CHECKS)/bad/brc_band_moved.lef
	python3 scripts/check_abstract.py $(CHECKS)/bad/brc_band_moved.lef --out $(CHECKS)/bad/abstract; test $$? -eq 1
	sed -f tests/cases/spares/spare_moved.sed $(BAND_CHECK_DEF) > $(CHECKS)/bad/brc_band_spare_moved.def
	! cmp -s $(BAND_CHECK_DEF) $(CHECKS)/bad/brc_band_spare_moved.def
	python3 scripts/check_spares.py brc_band $(CHECKS)/bad/brc_band_spare_moved.def $(BAND_SPARES) \
		--out $(CHECKS)/bad/spares; test $$? -eq 1
	sed -f tests/cases/spares/spare_deleted.sed $(BAND_CHECK_DEF) > $(CHECKS)/bad/brc_band_spare_deleted.def
	! cmp -s $(BAND_CHECK_DEF) $(CHECKS)/bad/brc_band_spare_deleted.def
	python3 scripts/check_spares.py brc_band $(CHECKS)/bad/brc_band_spare_deleted.def --base $(BAND_CHECK_DEF) \
		--out $(CHECKS)/bad/spares_base; test $$? -eq 1

# Proofs that surviving mutants change no port of their module: the
# partition's of release 1.1 and the changed top's of release 1.2, which
# draws over the whole block. The read side's proof covers the first half of
# survivor 1's argument only. Each new kind of proof has a bad input.
MUTANT_PROOFS := tone_disc_sum_tag synth_filter_low_compare_2 derotator_marker_set_7 derotator_marker_kept_9 \
	tone_disc_sum_bit_26 lane_align_sample_q_reset
MUTANT_PROOF_BAD := synth_filter_low_compare_15 derotator_flags_kept_9 tone_disc_sum_bit_26_dump lane_align_sample_reset

mutant-proofs:
	status=0; \
	for name in $(MUTANT_PROOFS); do \
		scripts/prove_mutant.sh $$name $(CHECKS)/proofs/$$name || status=1; \
	done; \
	exit $$status
