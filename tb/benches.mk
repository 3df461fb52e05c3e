# Unit benches, run in the simulator that the tools' make include names

BENCHES := $(BUILD)/benches

# The clock gate wrapper takes the kit's LVT cell, and the platform ships
# its models as RVT only
KIT_SEQUENTIAL_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# The synchronizer model takes the place of rtl/brc_sync.sv
OUT_FIFO_BENCH_FILES := tb/models/fakeregfile_64x64.sv tb/models/brc_sync.sv rtl/brc_clock_gate.sv \
	rtl/brc_sram_64x64.sv rtl/brc_out_fifo.sv tb/brc_out_fifo_tb.sv

# $(call unit_bench,NAME,TOP,FILES)
unit_bench = rm -rf $(BENCHES)/$(1) && mkdir -p $(BENCHES)/$(1); \
	test -n "$(KIT_SEQUENTIAL_CELLS)" || { echo "no sequential cell models in $(PLATFORM_DIR)"; exit 2; }; \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_SEQUENTIAL_CELLS) > $(BENCHES)/$(1)/cells.v; \
	printf '%s\n' $(abspath $(BENCHES)/$(1)/cells.v $(3)) > $(BENCHES)/$(1)/files.f; \
	cd $(BENCHES)/$(1) && $(subst {files},files.f,$(subst {top},$(2),$(SIMULATOR))) > run.log 2>&1; \
	status=$$?; grep -E '^(ERROR|BENCH|[0-9]+ )' run.log | tail -n 12; \
	test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)$$' run.log | tail -n 1)" = "BENCH PASS"

.PHONY: bench-units bench-out-fifo

bench-units: bench-out-fifo

bench-out-fifo:
	$(call unit_bench,out_fifo,brc_out_fifo_tb,$(OUT_FIFO_BENCH_FILES))
