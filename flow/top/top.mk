# Top level stages, from the project root: make -f flow/top/top.mk STAGE
# The partition must be built first; its views are copied to build/top/quad_views.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/top
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/top.mk

TOP_WORK ?= $(PROJECT_DIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/top/base
TIMING_RUNNER ?= sta -no_init -exit
LAYOUT_RUNNER ?= openroad -no_init -exit

# The flow takes the netlist as its synthesis result, and -o keeps it from
# running synthesis again.
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk \
  WORK_HOME=$(TOP_WORK) QUAD_VIEWS=$(QUAD_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth-netlist top-synth top-floorplan top-place top-cts top-route top-finish top-def
.PHONY: top-handoff top-flat-timing top-insertion top-sram-slack top-floorplan-check

# The top builds on its own copy of the partition's views, netlist,
# parasitics and scan map, so that a later partition run cannot change them
# under a top layout or its sign-off.
QUAD_SOURCE ?= $(PROJECT_DIR)/build/quad
QUAD_VIEWS ?= $(TOP_WORK)/quad_views
QUAD_FILES = $(addprefix $(QUAD_SOURCE)/views/,rrf_quad.lef rrf_quad.gds rrf_quad_slow.lib rrf_quad_typ.lib \
  rrf_quad_fast.lib rrf_quad.def rrf_quad_placed.def rrf_quad_scan_map.txt) \
  $(QUAD_SOURCE)/results/ihp-sg13g2/quad/base/6_final.v $(QUAD_SOURCE)/results/ihp-sg13g2/quad/base/6_final.spef

$(QUAD_VIEWS)/rrf_quad.lef: $(QUAD_FILES)
	mkdir -p $(QUAD_VIEWS)
	cp $(QUAD_FILES) $(QUAD_VIEWS)/

$(QUAD_VIEWS)/rrf_quad_slow.lib $(QUAD_VIEWS)/rrf_quad.def: $(QUAD_VIEWS)/rrf_quad.lef

# The partition's views join once it has them; the early sign-off run in CI
# takes the netlist without them.
ifneq ($(wildcard $(QUAD_SOURCE)/views/rrf_quad.lef),)
TOP_QUAD_LIB = $(QUAD_VIEWS)/rrf_quad_slow.lib
TOP_QUAD_LEF = $(QUAD_VIEWS)/rrf_quad.lef
endif
$(eval $(call top_synth_rules,$(PROJECT_DIR)/design.json,$(PROJECT_DIR)/constraints/rrf_top_synth.sdc,$(TOP_QUAD_LIB),$(TOP_QUAD_LEF)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_DIR)/rrf_top.v $(PROJECT_DIR)/constraints/rrf_top.sdc
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH_DIR)/rrf_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(PROJECT_DIR)/constraints/rrf_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc

top-synth-netlist: $(TOP_SYNTH_DIR)/rrf_top.v

top-synth: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-finish: top-route
	$(TOP_FLOW) finish

top-def: top-finish
	$(TOP_FLOW) $(TOP_RESULTS)/6_final.def

# feed points of the grid for sign-off's [power] table
.PHONY: top-power-sources
top-power-sources: $(TOP_RESULTS)/6_final.def
	DEF=$(TOP_RESULTS)/6_final.def QUAD_LEF=$(QUAD_VIEWS)/rrf_quad.lef \
	  $(LAYOUT_RUNNER) scripts/power_sources.tcl | grep -E '^(sources|  \[|\])'

# pictures, drawn from a DEF with KLayout's Python module
PICTURE = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/layout_picture.py
PICTURE_LEF = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  --lef $(QUAD_VIEWS)/rrf_quad.lef

# routed top, each partition drawn from its own routed DEF in its placement
$(TOP_WORK)/rrf_top.png: $(TOP_RESULTS)/6_final.def $(QUAD_VIEWS)/rrf_quad.def $(PROJECT_DIR)/scripts/layout_picture.py
	$(PICTURE) cells $(TOP_RESULTS)/6_final.def $@ $(PICTURE_LEF) --macro-def rrf_quad=$(QUAD_VIEWS)/rrf_quad.def \
	  --title "rrf_top, routed: registers colored by unit" > $(TOP_WORK)/picture.log 2>&1 || { cat $(TOP_WORK)/picture.log; exit 1; }

.PHONY: top-picture
top-picture: $(TOP_WORK)/rrf_top.png

# Overflow of the top's global route. The flow keeps an old report when a
# later route leaves no overflow, so a report older than the clock tree's
# database is refused.
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/top/base
.PHONY: top-congestion
top-congestion:
	test $(TOP_REPORTS)/congestion.rpt -nt $(TOP_RESULTS)/4_cts.odb \
	  || { echo "no congestion report of the last global route in $(TOP_REPORTS)"; exit 1; }
	rm -f $(TOP_RESULTS)/5_1_grt.odb.def
	$(TOP_FLOW) 5_1_grt.odb.def
	$(PICTURE) congestion $(TOP_REPORTS)/congestion.rpt $(TOP_RESULTS)/5_1_grt.odb.def $(TOP_WORK)/rrf_top_congestion.png \
	  $(PICTURE_LEF) --title "rrf_top, global route" > $(TOP_WORK)/congestion.log 2>&1; \
	  status=$$?; cat $(TOP_WORK)/congestion.log; exit $$status

# GDS with the partitions merged, abstract, timing views, netlist, parasitics
# and constraints of both levels
HANDOFF = $(PROJECT_DIR)/build/handoff
top-handoff: top-def
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  TOP_RESULTS=$(TOP_RESULTS) TOP_OUT=$(HANDOFF) QUAD_VIEWS=$(QUAD_VIEWS) TOP_CORNER=$$corner \
	    $(PNR) -exit $(TOP_DIR)/views.tcl > $(HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rrf_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/rrf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/rrf_top.spef
	cp $(TOP_RESULTS)/rrf_top_scan_map.txt $(HANDOFF)/
	cp $(QUAD_VIEWS)/rrf_quad.gds $(QUAD_VIEWS)/rrf_quad.lef $(QUAD_VIEWS)/rrf_quad_*.lib \
	  $(QUAD_VIEWS)/rrf_quad_scan_map.txt $(HANDOFF)/
	cp $(QUAD_VIEWS)/6_final.v $(HANDOFF)/rrf_quad.v
	cp $(QUAD_VIEWS)/6_final.spef $(HANDOFF)/rrf_quad.spef
	cp $(PROJECT_DIR)/constraints/rrf_top*.sdc $(PROJECT_DIR)/constraints/rrf_quad*.sdc $(HANDOFF)/

# project scripts on the sign-off runs of both levels
top-flat-timing:
	status=0; for mode in func bist shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner $(TIMING_RUNNER) scripts/flat_timing.tcl > $(TOP_WORK)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^flat ' $(TOP_WORK)/flat_$${mode}_$$corner.log || echo "flat $$mode $$corner did not run"; \
	done; done; exit $$status

top-insertion:
	$(TIMING_RUNNER) scripts/insertion_delay.tcl > $(TOP_WORK)/insertion.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|     )' $(TOP_WORK)/insertion.log; exit $$status

top-sram-slack:
	$(TIMING_RUNNER) scripts/sram_slack.tcl > $(TOP_WORK)/sram_slack.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(TOP_WORK)/sram_slack.log; exit $$status

# floorplan and scan targets of the placed top
top-floorplan-check:
	$(TOP_FLOW) 3_place.odb.def
	LEVEL=top DEF=$(TOP_RESULTS)/3_place.odb.def QUAD_LEF=$(QUAD_VIEWS)/rrf_quad.lef \
	  $(LAYOUT_RUNNER) scripts/floorplan_check.tcl
