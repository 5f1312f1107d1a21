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

# The circle solver alone at RECIP_BITS of 10, 12 and 14 on one million random
# triplets, its votes against the reference model's exact bins
# (model/solver_bins.py), and faulty copies of the 10-bit votes, each of which
# the comparison must fail:
#   make -f tools/sim.mk solver-bins
SOLVER_BINS_DIR ?= build/solver_bins
SOLVER_BITS ?= 10 12 14
SOLVER_TRIPLETS ?= 1000000
SOLVER_SEED ?= 1

.PHONY: solver-bins

solver-bins:
	@mkdir -p $(SOLVER_BINS_DIR)
	python3 model/solver_bins.py generate --count $(SOLVER_TRIPLETS) --seed $(SOLVER_SEED) --out $(SOLVER_BINS_DIR)/triplets.hex
	@for bits in $(SOLVER_BITS); do \
	  echo "simulator: solver at RECIP_BITS $$bits"; \
	  $(POPPY) sim --top solver_bins_tb -GRECIP_BITS=$$bits $(RTL_ROOT)/rtl/rrf_pkg.sv $(RTL_ROOT)/rtl/rrf_circle_solver.sv \
	    tests/solver_bins/solver_bins_tb.sv +triplets=$(SOLVER_BINS_DIR)/triplets.hex \
	    +votes=$(SOLVER_BINS_DIR)/votes_$$bits.txt > $(SOLVER_BINS_DIR)/sim_$$bits.log 2>&1 \
	    || { tail -20 $(SOLVER_BINS_DIR)/sim_$$bits.log; exit 1; }; \
	done
	@python3 model/solver_bins.py compare --triplets $(SOLVER_BINS_DIR)/triplets.hex \
	  $(foreach bits,$(SOLVER_BITS),$(SOLVER_BINS_DIR)/votes_$(bits).txt) > $(SOLVER_BINS_DIR)/compare.txt; \
	  status=$$?; cat $(SOLVER_BINS_DIR)/compare.txt; exit $$status
	@python3 model/solver_bins.py faults --triplets $(SOLVER_BINS_DIR)/triplets.hex \
	  --votes $(SOLVER_BINS_DIR)/votes_$(firstword $(SOLVER_BITS)).txt --dir $(SOLVER_BINS_DIR)/faults
