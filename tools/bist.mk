# Memory BIST of one partition against faults injected into the macro model, in
# the simulator (poppy), from the project root:
#   make -f tools/bist.mk bist-fault              every case, each a run of its own
#   make -f tools/bist.mk bist-fault-stuck_hit    one case

POPPY ?= poppy
BIST_DIR ?= build/bistfault
BIST_SEED ?= 1

RTL_ROOT ?= .
RTL_FILES := $(addprefix $(RTL_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
MODEL_FILES := tb/models/faulty_sram_2p512x32.v tb/models/sg13g2_slgcp_1.v
QUAD := bist_fault_tb.u_quad

# cases and their plusargs
BIST_CASES := none stuck_hit stuck_even stuck_odd coupling coupling_down mask mask_high mask_b \
              none_random mask_off mask_off_high mask_off_odd
args_none := +fault=none
args_stuck_hit := +fault=stuck +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_word=100 +fault_bit=5 +fault_value=1
args_stuck_even := +fault=stuck +fault_macro=$(QUAD).u_vote_even_ram.u_macro +fault_word=311 +fault_bit=17 +fault_value=0
args_stuck_odd := +fault=stuck +fault_macro=$(QUAD).u_vote_odd_ram.u_macro +fault_word=0 +fault_bit=31 +fault_value=1
args_coupling := +fault=coupling +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_word=100 +fault_bit=5
args_coupling_down := +fault=coupling +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_word=101 +fault_victim=100 +fault_bit=5
args_mask := +fault=mask +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_bit=0 +fault_port=ab
args_mask_high := +fault=mask +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_bit=21 +fault_port=a
args_mask_b := +fault=mask +fault_macro=$(QUAD).u_vote_even_ram.u_macro +fault_bit=8 +fault_port=b

# A mask bit stuck at disabled leaves its bit at the start value, so these
# cases start the arrays with random words.
args_none_random := +fault=none +memory_start=random
args_mask_off := +fault=mask +fault_value=0 +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_bit=3 +fault_port=a +memory_start=random
args_mask_off_high := +fault=mask +fault_value=0 +fault_macro=$(QUAD).u_hit_ram.u_macro +fault_bit=27 +fault_port=b +memory_start=random
args_mask_off_odd := +fault=mask +fault_value=0 +fault_macro=$(QUAD).u_vote_odd_ram.u_macro +fault_bit=9 +fault_port=b +memory_start=random

.PHONY: bist-fault $(addprefix bist-fault-,$(BIST_CASES))

# every case runs even after a failure, and any failure fails the target
bist-fault:
	@status=0; \
	for name in $(BIST_CASES); do \
	  $(MAKE) --no-print-directory -f tools/bist.mk bist-fault-$$name || status=1; \
	done; \
	exit $$status

$(addprefix bist-fault-,$(BIST_CASES)):
	@mkdir -p $(BIST_DIR)
	@$(POPPY) sim -DFUNCTIONAL --top bist_fault_tb --seed $(BIST_SEED) \
	  $(MODEL_FILES) $(RTL_FILES) tb/bist_fault_tb.sv \
	  +case=$(patsubst bist-fault-%,%,$@) $(args_$(patsubst bist-fault-%,%,$@)) \
	  > $(BIST_DIR)/$(patsubst bist-fault-%,%,$@).log 2>&1; \
	status=$$?; \
	grep -E '^CASE' $(BIST_DIR)/$(patsubst bist-fault-%,%,$@).log || \
	  { echo "bist-fault-$(patsubst bist-fault-%,%,$@): no result line"; tail -5 $(BIST_DIR)/$(patsubst bist-fault-%,%,$@).log; }; \
	test $$status -eq 0
