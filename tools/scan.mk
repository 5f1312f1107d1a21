# Scan shift on the layout netlists and the unknown-value check of the RTL, in
# the simulator (poppy), from the project root:
#   make -f tools/scan.mk scan-shift-quad          routed partition
#   make -f tools/scan.mk scan-shift-quad-placed   partition after placement
#   make -f tools/scan.mk scan-shift-top           routed top with its partitions
#   make -f tools/scan.mk xcheck                   RTL from an unknown state
#   make -f tools/scan.mk scan-capture-quad        capture on the routed partition
#   make -f tools/scan.mk scan-capture-top         capture on the routed top
#   make -f tools/scan.mk scan-replay-quad         exported patterns on the routed partition
#   make -f tools/scan.mk scan-replay-top          exported patterns on the routed top
#   make -f tools/scan.mk scan-fault-compare       fault simulator's results against the replay bench
# QUAD_NETLIST, TOP_NETLIST and the other inputs below can point at another
# layout, and RTL_ROOT at another copy of the sources.

SHELL := /bin/bash
POPPY ?= poppy
PNR ?= /usr/local/bin/laypnr
SCAN_DIR ?= build/scancheck
SCAN_SEED ?= 1

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAMS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# layout inputs
QUAD_RESULTS ?= build/quad/results/ihp-sg13g2/quad/base
QUAD_NETLIST ?= build/quad/views/rrf_quad.v
QUAD_SCAN_MAP ?= build/quad/views/rrf_quad_scan_map.txt
# A variant folder other than base may lack the stitch log and scan map,
# which then come from base.
TOP_VARIANT ?= $(or $(FLOW_VARIANT),base)
TOP_BASE := build/top/results/ihp-sg13g2/top/base
TOP_RESULTS ?= build/top/results/ihp-sg13g2/top/$(TOP_VARIANT)
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_QUAD_NETLIST ?= build/top/quad_views/6_final.v
TOP_QUAD_SCAN_MAP ?= $(firstword $(wildcard build/top/quad_views/rrf_quad_scan_map.txt) $(QUAD_SCAN_MAP))
TOP_STITCH_LOG ?= $(firstword $(wildcard build/top/logs/ihp-sg13g2/top/$(TOP_VARIANT)/3_1_place_gp_skip_io.log) \
  build/top/logs/ihp-sg13g2/top/base/3_1_place_gp_skip_io.log)
TOP_SCAN_MAP ?= $(firstword $(wildcard $(TOP_RESULTS)/rrf_top_scan_map.txt) $(TOP_BASE)/rrf_top_scan_map.txt)

RTL_ROOT ?= .
RTL_FILES := $(addprefix $(RTL_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: scan-shift-quad scan-shift-quad-placed scan-shift-top xcheck scan-capture-quad scan-capture-top \
  scan-replay-quad scan-replay-top

# $(call scan_shift,TARGET,FOLDER,BENCH,NETLISTS,LENGTH_OPTIONS)
# A missing input stops the run as a failure, and so does any failed chain.
define scan_shift
	@for input in $(4) $(filter-out --%,$(5)); do \
	  test -f $$input || { echo "$(1): missing $$input"; exit 1; }; \
	done
	@mkdir -p $(2)
	@python3 tools/scan_lengths.py $(5) -o $(2)/scan_lengths.svh
	@start=$$(date +%s.%N); \
	$(POPPY) sim -DFUNCTIONAL -nospecify --top $(3) --seed $(SCAN_SEED) -I$(2) \
	  $(KIT_CELLS) $(KIT_SRAMS) rtl/rrf_pkg.sv $(4) tb/$(3).sv > $(2)/scan_shift.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E 'FAIL|expected|ERROR|FATAL|error' $(2)/scan_shift.log | head -20; \
	printf '%-24s exit %d  %5.1f s  %s\n' $(1) $$status $$(echo "$$end - $$start" | bc) \
	  "$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(2)/scan_shift.log | tail -1)"; \
	exit $$status
endef

scan-shift-quad:
	$(call scan_shift,$@,$(SCAN_DIR)/quad,scan_shift_quad_tb,$(QUAD_NETLIST),--quad-map $(QUAD_SCAN_MAP))

# netlist of the placed partition, before the clock tree and repair
$(SCAN_DIR)/quad_placed/rrf_quad.v: $(QUAD_RESULTS)/3_place.odb tools/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ $(PNR) -exit -no_init tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

scan-shift-quad-placed: $(SCAN_DIR)/quad_placed/rrf_quad.v
	$(call scan_shift,$@,$(SCAN_DIR)/quad_placed,scan_shift_quad_tb,$<,--quad-map $(QUAD_SCAN_MAP))

scan-shift-top:
	$(call scan_shift,$@,$(SCAN_DIR)/top,scan_shift_top_tb,$(TOP_QUAD_NETLIST) $(TOP_NETLIST), \
	  --quad-map $(TOP_QUAD_SCAN_MAP) --top-log $(TOP_STITCH_LOG))

xcheck:
	@mkdir -p $(SCAN_DIR)/xcheck
	@start=$$(date +%s.%N); \
	$(POPPY) sim -DFUNCTIONAL --top xcheck_tb --seed $(SCAN_SEED) \
	  $(KIT_SRAMS) tb/models/sg13g2_slgcp_1.v $(RTL_FILES) tb/xcheck_tb.sv > $(SCAN_DIR)/xcheck/xcheck.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E 'unknown|FAIL|ERROR|FATAL|error' $(SCAN_DIR)/xcheck/xcheck.log | head -20; \
	printf '%-24s exit %d  %5.1f s  %s\n' $@ $$status $$(echo "$$end - $$start" | bc) \
	  "$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(SCAN_DIR)/xcheck/xcheck.log | tail -1)"; \
	exit $$status

# capture patterns
CAPTURE_DIR ?= $(SCAN_DIR)
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED ?= $(SCAN_SEED)
CAPTURE_THREADS ?= 3
CAPTURE_EXPECTED ?=
CAPTURE_RUN := $(POPPY) sim -DFUNCTIONAL --threads $(CAPTURE_THREADS) --build-threads $(CAPTURE_THREADS) -Itb

# $(call scan_capture,TARGET,FOLDER,BENCH,NETLISTS,MAP_OPTIONS)
# The RTL run writes the expected responses, unless CAPTURE_EXPECTED names a
# stored file. Its assertions are off, because a random state breaks the
# protocol rules they check. A missing input, a failed RTL run or any wrong
# flop fails the target.
define scan_capture
	@for input in $(4) $(filter-out --%,$(5)) $(RTL_FILES) $(CAPTURE_EXPECTED); do \
	  test -f $$input || { echo "$(1): missing $$input"; exit 1; }; \
	done
	@mkdir -p $(2)
	@rm -f $(2)/expected.hex $(2)/unloaded.hex
	@python3 scripts/scan_capture_patterns.py $(5) --rtl $(RTL_FILES) --patterns $(CAPTURE_PATTERNS) \
	  --seed $(CAPTURE_SEED) -o $(2)
	@start=$$(date +%s.%N); \
	if [ -n "$(CAPTURE_EXPECTED)" ]; then \
	  cp $(CAPTURE_EXPECTED) $(2)/expected.hex; \
	else \
	  $(CAPTURE_RUN) -DREFERENCE --no-assert --top $(3) -I$(2) +patterns=$(2) $(KIT_SRAMS) \
	    tb/models/sg13g2_slgcp_1.v $(RTL_FILES) tb/$(3).sv > $(2)/reference.log 2>&1 || { \
	    grep -E 'FATAL|ERROR|error|reads' $(2)/reference.log | head -20; \
	    echo "$(1): the RTL reference failed, see $(2)/reference.log"; exit 1; }; \
	fi; \
	$(CAPTURE_RUN) -nospecify --top $(3) -I$(2) +patterns=$(2) $(KIT_CELLS) $(KIT_SRAMS) rtl/rrf_pkg.sv \
	  $(4) tb/$(3).sv > $(2)/scan_capture.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E 'FAIL|expected|ERROR|FATAL|error' $(2)/scan_capture.log | head -20; \
	printf '%-24s exit %d  %5.1f s  %s\n' $(1) $$status $$(echo "$$end - $$start" | bc) \
	  "$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(2)/scan_capture.log | tail -1)"; \
	exit $$status
endef

scan-capture-quad:
	$(call scan_capture,$@,$(CAPTURE_DIR)/capture_quad,scan_capture_quad_tb,$(QUAD_NETLIST),--quad-map $(QUAD_SCAN_MAP))

scan-capture-top:
	$(call scan_capture,$@,$(CAPTURE_DIR)/capture_top,scan_capture_top_tb,$(TOP_QUAD_NETLIST) $(TOP_NETLIST), \
	  --quad-map $(TOP_QUAD_SCAN_MAP) --top-map $(TOP_SCAN_MAP))

# replay of the exported pattern files
REPLAY_PATTERNS ?= build/handoff/patterns

# $(call scan_replay,TARGET,FOLDER,BENCH,NETLISTS,PATTERN_FILE)
define scan_replay
	@for input in $(4) $(5); do \
	  test -f $$input || { echo "$(1): missing $$input"; exit 1; }; \
	done
	@mkdir -p $(2)
	@start=$$(date +%s.%N); \
	$(CAPTURE_RUN) -nospecify --top $(3) +patterns=$(5) $(KIT_CELLS) $(KIT_SRAMS) rtl/rrf_pkg.sv \
	  $(4) tb/$(3).sv > $(2)/scan_replay.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	grep -E 'FAIL|expected|ERROR|FATAL|error' $(2)/scan_replay.log | head -20; \
	printf '%-24s exit %d  %5.1f s  %s\n' $(1) $$status $$(echo "$$end - $$start" | bc) \
	  "$$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(2)/scan_replay.log | tail -1)"; \
	exit $$status
endef

scan-replay-quad:
	$(call scan_replay,$@,$(SCAN_DIR)/replay_quad,scan_replay_quad_tb,$(QUAD_NETLIST),$(REPLAY_PATTERNS)/rrf_quad_patterns.txt)

scan-replay-top:
	$(call scan_replay,$@,$(SCAN_DIR)/replay_top,scan_replay_top_tb,$(TOP_QUAD_NETLIST) $(TOP_NETLIST),$(REPLAY_PATTERNS)/rrf_top_patterns.txt)

# Fault simulator against the simulator: sampled faults injected into copies of
# the routed netlists, the detected ones each with its detecting pattern (the
# replay must fail), the others a few at a time with the whole pattern file
# (the replay must pass).
FAULT_RESULTS ?= build/atpg
FAULT_COMPARE_DIR ?= $(SCAN_DIR)/fault_compare
FAULT_COMPARE_ARGS ?=
FAULT_COMPARE_JOBS ?= 4
# A top replay of the whole pattern file takes minutes, so the top samples
# fewer of the faults that must leave it passing.
FAULT_COMPARE_TOP_QUIET ?= 24
COMPARE_RUN := $(POPPY) sim -DFUNCTIONAL --threads 1 --build-threads 1 -Itb

.PHONY: scan-fault-compare scan-fault-compare-quad scan-fault-compare-top

# $(call fault_compare,TARGET,LEVEL,BENCH,PREPARE_OPTIONS)
define fault_compare
	@for input in $(FAULT_RESULTS)/$(2)/final.results $(REPLAY_PATTERNS)/$(2)_patterns.txt; do \
	  test -f $$input || { echo "$(1): missing $$input"; exit 1; }; \
	done
	@rm -rf $(FAULT_COMPARE_DIR)/$(2)
	python3 dft/fault_inject.py prepare --results $(FAULT_RESULTS)/$(2)/final.results \
	  --decisions $(FAULT_RESULTS)/$(2)/decisions.txt --patterns $(REPLAY_PATTERNS)/$(2)_patterns.txt \
	  $(4) $(FAULT_COMPARE_ARGS) -o $(FAULT_COMPARE_DIR)/$(2)
	@start=$$(date +%s); \
	while read -r name expect patterns files; do \
	  ( $(COMPARE_RUN) -nospecify --top $(3) +patterns=$$patterns $(KIT_CELLS) $(KIT_SRAMS) rtl/rrf_pkg.sv \
	      $${files%% #*} tb/$(3).sv < /dev/null > $(FAULT_COMPARE_DIR)/$(2)/$$name.log 2>&1; \
	    echo "$$name: expected $$expect, exit $$?" ) & \
	  while [ $$(jobs -r | wc -l) -ge $(FAULT_COMPARE_JOBS) ]; do wait -n; done; \
	done < $(FAULT_COMPARE_DIR)/$(2)/cases.txt; \
	wait; \
	echo "$(1): $$(( $$(date +%s) - start )) s in the simulator"
	python3 dft/fault_inject.py check -o $(FAULT_COMPARE_DIR)/$(2)
endef

scan-fault-compare: scan-fault-compare-quad scan-fault-compare-top

scan-fault-compare-quad:
	$(call fault_compare,$@,rrf_quad,scan_replay_quad_tb,--netlist $(QUAD_NETLIST))

scan-fault-compare-top:
	$(call fault_compare,$@,rrf_top,scan_replay_top_tb,--netlist $(TOP_QUAD_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --undetected $(FAULT_COMPARE_TOP_QUIET))
