# Stuck-at fault simulation and deterministic patterns of the scan test,
# included by the Makefile:
#   make atpg               fault models, ATPG and coverage reports of both levels;
#                           the pattern files go to DFT_PATTERNS
#   make faultsim-bad-input the simulator and the model writer on corrupted inputs
# The random pattern files come from make scan-patterns with
# PATTERN_DIR=$(DFT_RANDOM), as make handoff runs it.

DFT_DIR ?= build/atpg
DFT_RANDOM ?= $(DFT_DIR)/random
DFT_PATTERNS ?= build/handoff/patterns
DFT_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DFT_QUAD_NETLIST ?= build/quad/views/rrf_quad.v
DFT_TOP_QUAD_NETLIST ?= build/top/quad_views/6_final.v
# The top's netlist follows FLOW_VARIANT, the stock base variant unless
# another is named.
TOP_VARIANT ?= $(or $(FLOW_VARIANT),base)
DFT_TOP_NETLIST ?= build/top/results/ihp-sg13g2/top/$(TOP_VARIANT)/6_final.v
DFT_CHAINS ?= build/maps
DFT_SEED ?= 1
DFT_ATPG_ARGS ?=
# DFT_RESUME=1 takes the deterministic patterns of the files in DFT_PATTERNS
# and the last run's decisions in place of a new generation
DFT_RESUME ?=
# pysat is installed for the system interpreter
DFT_PYTHON ?= /usr/bin/python3
DFT_CXX ?= g++
DFT_CXXFLAGS ?= -O2 -std=c++17 -Wall

FAULTSIM = $(DFT_DIR)/faultsim
FAULT_MODEL = python3 dft/fault_model.py --liberty $(DFT_LIBERTY)

.PHONY: atpg atpg-quad atpg-top faultsim-bad-input

$(FAULTSIM): dft/faultsim.cpp
	@mkdir -p $(@D)
	$(DFT_CXX) $(DFT_CXXFLAGS) -o $@ $<

# $(call dft_level,LEVEL,NETLIST_OPTIONS)
define dft_level
	@for input in $(DFT_RANDOM)/$(1)_patterns.txt $(DFT_CHAINS)/$(1)_scan_chains.txt $(DFT_LIBERTY) \
	  $(filter-out --%,$(2)); do \
	  test -f $$input || { echo "atpg $(1): missing $$input"; exit 1; }; \
	done
	@mkdir -p $(DFT_DIR)/$(1) $(DFT_PATTERNS)
	@$(DFT_PYTHON) -c "import pysat" 2> /dev/null || \
	  $(DFT_PYTHON) -m pip install --quiet --break-system-packages python-sat
	$(FAULT_MODEL) $(2) --chains $(DFT_CHAINS)/$(1)_scan_chains.txt \
	  --patterns $(DFT_RANDOM)/$(1)_patterns.txt --level $(1) -o $(DFT_DIR)/$(1).model
	$(DFT_PYTHON) dft/atpg.py --model $(DFT_DIR)/$(1).model --patterns $(DFT_RANDOM)/$(1)_patterns.txt \
	  --simulator $(FAULTSIM) --work $(DFT_DIR)/$(1) --seed $(DFT_SEED) $(DFT_ATPG_ARGS) \
	  $(if $(DFT_RESUME),--resume $(DFT_PATTERNS)/$(1)_patterns.txt) \
	  -o $(DFT_PATTERNS)/$(1)_patterns.txt --report $(DFT_DIR)/$(1)_coverage.txt
endef

atpg: atpg-quad atpg-top

atpg-quad: $(FAULTSIM)
	$(call dft_level,rrf_quad,--netlist $(DFT_QUAD_NETLIST))

atpg-top: $(FAULTSIM)
	$(call dft_level,rrf_top,--netlist $(DFT_TOP_QUAD_NETLIST) --top-netlist $(DFT_TOP_NETLIST))

# Each corrupted copy must fail, and the clean ones must pass.
faultsim-bad-input: $(FAULTSIM)
	@test -f $(DFT_DIR)/rrf_quad.model || { echo "faultsim-bad-input: run make atpg-quad first"; exit 1; }
	bash dft/bad_inputs.sh $(FAULTSIM) $(DFT_DIR)/rrf_quad.model $(DFT_PATTERNS)/rrf_quad_patterns.txt \
	  $(DFT_DIR)/bad_inputs "$(FAULT_MODEL) --netlist $(DFT_QUAD_NETLIST) --chains $(DFT_CHAINS)/rrf_quad_scan_chains.txt \
	  --patterns $(DFT_RANDOM)/rrf_quad_patterns.txt --level rrf_quad" $(DFT_QUAD_NETLIST)
