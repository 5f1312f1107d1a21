# Testbench runs in Verilator, from the project root:
#   make -k -f tb/bench.mk         build and run every test; a run that does not pass fails its target
#   make -f tb/bench.mk smoke      one test (also workload, bist, ...)
#   make -f tb/bench.mk build      build only
#   make -f tb/bench.mk cases      write the model's event images again
# RTL_ROOT points the build at another copy of the sources, for example a
# snapshot of the last commit made with git archive.

VERILATOR ?= verilator
PERIOD_NS ?= 8.62
BENCH_DIR ?= build/bench
BUILD_JOBS ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := tb/models/sg13g2_slgcp_1.v
RTL_ROOT ?= .
RTL_FILES := $(addprefix $(RTL_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
BENCH_FILES := tb/rrf_tb.sv
BENCH_INCLUDES := $(wildcard tb/directed_*.svh)
TESTS := smoke workload center_lines identical bist resets backpressure promise model bursts more directed

BINARY := $(BENCH_DIR)/obj/Vrrf_tb

.PHONY: all build cases $(TESTS)

all: $(TESTS)

build: $(BINARY)

$(BINARY): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) $(CELL_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -Itb --top-module rrf_tb -Mdir $(BENCH_DIR)/obj -j $(BUILD_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(TESTS): $(BINARY)
	@start=$$(date +%s.%N); \
	$(BINARY) +test=$@ +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$@.log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-14s %6.1f s  %s\n' $@ $$(echo "$$end - $$start" | bc) "$$(grep "^BENCH" $(BENCH_DIR)/$@.log | tail -1)"; \
	grep "^BENCH" $(BENCH_DIR)/$@.log | tail -1 | grep -q "^BENCH PASS$$"

cases:
	python3 tests/cases/gen_model_events.py
