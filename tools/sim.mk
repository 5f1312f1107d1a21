# Four-state testbench runs in the simulator (poppy), from the project root:
#   make -k -f tools/sim.mk         every test; a run that does not pass fails its target
#   make -f tools/sim.mk sim-bist   one test

POPPY ?= poppy
PERIOD_NS ?= 8.62
SIM_DIR ?= build/sim
SIM_SEED ?= 1

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := tb/models/sg13g2_slgcp_1.v
RTL_ROOT ?= .
RTL_FILES := $(addprefix $(RTL_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
BENCH_FILES := tb/rrf_tb.sv
SIM_TESTS := smoke workload center_lines identical bist resets backpressure promise model bursts more directed

.PHONY: sim-all $(addprefix sim-,$(SIM_TESTS))

sim-all: $(addprefix sim-,$(SIM_TESTS))

$(addprefix sim-,$(SIM_TESTS)):
	@mkdir -p $(SIM_DIR)
	@$(POPPY) sim -DFUNCTIONAL -I tb --top rrf_tb --seed $(SIM_SEED) \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  +test=$(patsubst sim-%,%,$@) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$(patsubst sim-%,%,$@).log 2>&1; \
	printf '%-18s exit %d  %s\n' $@ $$? "$$(grep "^BENCH" $(SIM_DIR)/$(patsubst sim-%,%,$@).log | tail -1)"; \
	grep "^BENCH" $(SIM_DIR)/$(patsubst sim-%,%,$@).log | tail -1 | grep -q "^BENCH PASS$$"
