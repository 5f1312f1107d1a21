# Top level stages, from the project root: make -f flow/top/top.mk STAGE
# The partition must be built first; its views are copied to build/top/quad_views.
# Each stage reruns only when the content of its inputs changes (flow/stage.mk).

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR := $(PROJECT_DIR)/flow/top
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/top.mk
include $(PROJECT_DIR)/flow/stage.mk

TOP_WORK ?= $(PROJECT_DIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/top/base
TOP_KEYS = $(TOP_WORK)/keys
TOP_SYNTH_DIR = $(TOP_WORK)/synth
TOP_CONFIG = $(TOP_DIR)/config.mk
TIMING_RUNNER ?= sta -no_init -exit
LAYOUT_RUNNER ?= openroad -no_init -exit

TOP_JSON = $(PROJECT_DIR)/design.json
TOP_RTL = $(addprefix $(PROJECT_DIR)/,$(shell sed -n '/"files"/,/]/{p;/]/q}' $(TOP_JSON) | grep -o 'rtl/[^"]*'))
TOP_SDC = $(PROJECT_DIR)/constraints/rrf_top.sdc
TOP_SYNTH_SDC = $(PROJECT_DIR)/constraints/rrf_top_synth.sdc
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/top/base
comma := ,
TOP_SDC_FILES = $(wildcard $(PROJECT_DIR)/constraints/rrf_top*.sdc)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) QUAD_VIEWS=$(QUAD_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-def
.PHONY: top-handoff top-flat-timing top-insertion top-sram-slack top-floorplan-check

# settings keys
# A stage keys its own section of config.mk and every section above it,
# because the stock flow reads settings again in later stages (the routing
# layers of the floorplan up to the final report, the pin layers at
# placement).
TOP_SECTIONS = design|tools|netlist and constraints|partition views|corners|timing repair|floorplan|placement|clock tree|routing|finishing
TOP_COMMON = design tools netlist_and_constraints partition_views corners timing_repair
TOP_FLOORPLAN_KEY = $(TOP_COMMON) floorplan
TOP_PLACE_KEY = $(TOP_FLOORPLAN_KEY) placement
TOP_CTS_KEY = $(TOP_PLACE_KEY) clock_tree
TOP_ROUTE_KEY = $(TOP_CTS_KEY) routing
TOP_FINISH_KEY = $(TOP_ROUTE_KEY) finishing

# $(call top_stage,NAME,PREVIOUS,FILES,SECTIONS,RESULT,COMMANDS)
top_stage = $(call flow_stage,$(TOP_KEYS),$(TOP_CONFIG),$(TOP_SECTIONS),top-$(1),$(1),$(2),$(3),$(4),$(5),$(6))

# partition views
# The top builds on its own copy of the partition's views, netlist,
# parasitics and scan map, so that a later partition run cannot change them
# under a top layout or its sign-off. The copy counts as one input of every
# stage that reads it.
# These are the flow's own views of the partition, from the router's
# extraction. The hand-off's views, which the chip gets, are written in the
# handoff stage below.
QUAD_SOURCE ?= $(PROJECT_DIR)/build/quad
QUAD_VIEWS ?= $(TOP_WORK)/quad_views
QUAD_FILES = $(addprefix $(QUAD_SOURCE)/views/,rrf_quad.lef rrf_quad.gds rrf_quad_slow.lib rrf_quad_typ.lib \
  rrf_quad_fast.lib rrf_quad.def rrf_quad_placed.def rrf_quad_scan_map.txt rrf_quad_slow.spef rrf_quad_typ.spef \
  rrf_quad_fast.spef rrf_quad_clock_slow.txt rrf_quad_clock_typ.txt rrf_quad_clock_fast.txt) \
  $(QUAD_SOURCE)/results/ihp-sg13g2/quad/base/6_final.v $(QUAD_SOURCE)/results/ihp-sg13g2/quad/base/6_final.spef

$(eval $(call top_stage,quad-views,,$(QUAD_FILES),, \
  $(addprefix $(QUAD_VIEWS)/,$(notdir $(QUAD_FILES))), \
  mkdir -p $(QUAD_VIEWS) && cp $(QUAD_FILES) $(QUAD_VIEWS)/))

# synthesis
# The partition's views join once it has them. The early sign-off run in CI
# takes the netlist without them.
ifneq ($(wildcard $(QUAD_SOURCE)/views/rrf_quad.lef),)
TOP_SYNTH_VIEWS = quad-views
TOP_QUAD_LIB = $(QUAD_VIEWS)/rrf_quad_slow.lib
TOP_QUAD_LEF = $(QUAD_VIEWS)/rrf_quad.lef
endif

$(eval $(call top_stage,synth,$(TOP_SYNTH_VIEWS), \
  $(TOP_JSON) $(TOP_RTL) $(TOP_SDC_FILES) $(addprefix $(TOOLS_DIR)/,synth_top.tcl top.mk tools.mk),, \
  $(TOP_SYNTH_DIR)/rrf_top.v, \
  $(call top_synth,$(TOP_JSON),$(TOP_SYNTH_SDC),$(TOP_SYNTH_DIR),$(TOP_QUAD_LIB),$(TOP_QUAD_LEF))))

# layout
# The flow takes the netlist and the SDC as its synthesis result.
$(eval $(call top_stage,floorplan,synth quad-views, \
  $(addprefix $(TOP_DIR)/,floorplan.tcl partitions.tcl scan_swap.tcl outline.tcl pins.tcl rows.tcl pdn.tcl pdn_post.tcl \
    spares.tcl ../spares.tcl) \
  $(TOP_SDC) $(TOOLS_DIR)/tools.mk, \
  $(TOP_FLOORPLAN_KEY), \
  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc, \
  mkdir -p $(TOP_RESULTS) && cp $(TOP_SYNTH_DIR)/rrf_top.v $(TOP_RESULTS)/1_2_yosys.v && \
  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_FLOW) do-1_synth do-floorplan))

$(eval $(call top_stage,place,floorplan quad-views,$(addprefix $(TOP_DIR)/,scan_stitch.tcl rrf_top_pins.tcl \
    ../pins_from_file.tcl ../pins_status.tcl) $(TOOLS_DIR)/tools.mk, \
  $(TOP_PLACE_KEY), \
  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc, \
  $(TOP_FLOW) do-place))

# The hook after the tree reads the SDC again.
$(eval $(call top_stage,cts,place quad-views,$(TOP_DIR)/cts_post.tcl $(TOP_SDC) $(TOOLS_DIR)/tools.mk, \
  $(TOP_CTS_KEY), \
  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc, \
  $(TOP_FLOW) do-cts))

# The router writes its congestion reports only when overflow is left, so
# the old ones go first, and the stage stops on overflow.
$(eval $(call top_stage,grt,cts quad-views,$(TOP_DIR)/antennas.tcl $(TOOLS_DIR)/tools.mk, \
  $(TOP_ROUTE_KEY), \
  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc, \
  rm -f $(TOP_REPORTS)/congestion*.rpt && $(TOP_FLOW) do-5_1_grt && \
  python3 $(TOOLS_DIR)/route_overflow.py $(TOP_LOGS)/5_1_grt.log))

$(eval $(call top_stage,route,grt quad-views,$(TOOLS_DIR)/tools.mk, \
  $(TOP_ROUTE_KEY), \
  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc, \
  $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(eval $(call top_stage,finish,route quad-views,$(TOOLS_DIR)/tools.mk, \
  $(TOP_FINISH_KEY), \
  $(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc spef gds), \
  $(TOP_FLOW) do-finish do-gds))

top-def: top-finish

# feed points of the grid for sign-off's [power] table
.PHONY: top-power-sources
top-power-sources: top-finish
	DEF=$(TOP_RESULTS)/6_final.def QUAD_LEF=$(QUAD_VIEWS)/rrf_quad.lef \
	  $(LAYOUT_RUNNER) scripts/power_sources.tcl | grep -E '^(sources|  \[|\])'

# pictures, drawn from a DEF with KLayout's Python module
PICTURE = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/layout_picture.py
PICTURE_LEF = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  --lef $(QUAD_VIEWS)/rrf_quad.lef

# routed top, each partition drawn from its own routed DEF in its placement
$(eval $(call top_stage,picture,finish quad-views,$(PROJECT_DIR)/scripts/layout_picture.py,, \
  $(TOP_WORK)/rrf_top.png, \
  $(PICTURE) cells $(TOP_RESULTS)/6_final.def $(TOP_WORK)/rrf_top.png $(PICTURE_LEF) --macro-def rrf_quad=$(QUAD_VIEWS)/rrf_quad.def \
    --title "rrf_top$(comma) routed: registers colored by unit" > $(TOP_WORK)/picture.log 2>&1 || { cat $(TOP_WORK)/picture.log; exit 1; }))

# Overflow of the top's global route. The flow keeps an old report when a
# later route leaves no overflow, so a report older than the clock tree's
# database is refused.
.PHONY: top-congestion
top-congestion:
	test $(TOP_REPORTS)/congestion.rpt -nt $(TOP_RESULTS)/4_cts.odb \
	  || { echo "no congestion report of the last global route in $(TOP_REPORTS)"; exit 1; }
	rm -f $(TOP_RESULTS)/5_1_grt.odb.def
	$(TOP_FLOW) 5_1_grt.odb.def
	$(PICTURE) congestion $(TOP_REPORTS)/congestion.rpt $(TOP_RESULTS)/5_1_grt.odb.def $(TOP_WORK)/rrf_top_congestion.png \
	  $(PICTURE_LEF) --title "rrf_top, global route" > $(TOP_WORK)/congestion.log 2>&1; \
	  status=$$?; cat $(TOP_WORK)/congestion.log; exit $$status

# GDS with the partitions merged, abstracts, timing views, netlists and
# parasitics of both levels. The delivered SPEF of both levels is extracted
# as sign-off extracts it, and the hand-off's timing views of both levels are
# written from it, one session a corner, the top's reading the partition's
# hand-off views. These partition views go to the chip only. The top's
# layout and sign-off read the flow's own views in quad_views, from the
# router's extraction, which must stay as they are under a released layout.
# make handoff adds the stand-alone SDC.
HANDOFF = $(PROJECT_DIR)/build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(foreach level,rrf_top rrf_quad,$(level).lef $(level).gds $(level).v \
  $(level)_scan_map.txt $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)))
HANDOFF_SPEF = $(TOP_WORK)/handoff_spef
HANDOFF_VIEWS = $(TOP_WORK)/handoff_views
HANDOFF_VIEWS_SDC = $(addprefix $(PROJECT_DIR)/constraints/,rrf_quad_views.sdc rrf_quad_ports.sdc rrf_top.sdc)

$(eval $(call top_stage,handoff,finish quad-views,$(addprefix $(TOP_DIR)/,views.tcl handoff_quad_views.tcl) \
  $(PROJECT_DIR)/scripts/spef_corners.py $(PROJECT_DIR)/scripts/extract_spef.tcl $(HANDOFF_VIEWS_SDC) $(TOOLS_DIR)/tools.mk,, \
  $(HANDOFF_FILES) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/rrf_quad_clock_$(corner).txt), \
  rm -rf $(HANDOFF) $(HANDOFF_SPEF) $(HANDOFF_VIEWS) && mkdir -p $(HANDOFF) $(HANDOFF_SPEF) $(HANDOFF_VIEWS) && cd $(PROJECT_DIR) && \
  DEF=$(TOP_RESULTS)/6_final.def MACRO_LEFS=$(QUAD_VIEWS)/rrf_quad.lef SPEF=$(HANDOFF_SPEF)/rrf_top.spef \
    $(LAYOUT_RUNNER) scripts/extract_spef.tcl > $(HANDOFF_SPEF)/rrf_top.log 2>&1 && \
  DEF=$(QUAD_VIEWS)/rrf_quad.def SPEF=$(HANDOFF_SPEF)/rrf_quad.spef \
    $(LAYOUT_RUNNER) scripts/extract_spef.tcl > $(HANDOFF_SPEF)/rrf_quad.log 2>&1 && \
  python3 scripts/spef_corners.py $(HANDOFF_SPEF)/rrf_top.spef $(HANDOFF)/rrf_top && \
  python3 scripts/spef_corners.py $(HANDOFF_SPEF)/rrf_quad.spef $(HANDOFF)/rrf_quad && \
  for corner in $(HANDOFF_CORNERS); do \
    QUAD_CORNER=$$$$corner QUAD_DEF=$(QUAD_VIEWS)/rrf_quad.def QUAD_SPEF=$(HANDOFF)/rrf_quad_$$$$corner.spef \
      QUAD_OUT=$(HANDOFF_VIEWS) $(PNR) -exit $(TOP_DIR)/handoff_quad_views.tcl > $(HANDOFF_VIEWS)/rrf_quad_$$$$corner.log 2>&1 || exit 1; \
    TOP_CORNER=$$$$corner TOP_RESULTS=$(TOP_RESULTS) TOP_SPEF=$(HANDOFF)/rrf_top_$$$$corner.spef \
      QUAD_LIB=$(HANDOFF_VIEWS)/rrf_quad_$$$$corner.lib TOP_OUT=$(HANDOFF) \
      $(PNR) -exit $(TOP_DIR)/views.tcl > $(HANDOFF_VIEWS)/rrf_top_$$$$corner.log 2>&1 || exit 1; \
  done && \
  cp $(HANDOFF_VIEWS)/rrf_quad_*.lib $(HANDOFF)/ && \
  cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rrf_top.gds && \
  cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/rrf_top.v && \
  cp $(TOP_RESULTS)/rrf_top_scan_map.txt $(HANDOFF)/ && \
  cp $(QUAD_VIEWS)/rrf_quad.gds $(QUAD_VIEWS)/rrf_quad.lef $(QUAD_VIEWS)/rrf_quad_scan_map.txt $(HANDOFF)/ && \
  cp $(QUAD_VIEWS)/6_final.v $(HANDOFF)/rrf_quad.v))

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
# The flow writes this DEF only where none exists, so an old one goes first.
top-floorplan-check: top-place
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_FLOW) 3_place.odb.def
	LEVEL=top DEF=$(TOP_RESULTS)/3_place.odb.def QUAD_LEF=$(QUAD_VIEWS)/rrf_quad.lef \
	  $(LAYOUT_RUNNER) scripts/floorplan_check.tcl

# final report
# One session for each mode and corner on the routed layout, with parasitics
# extracted as sign-off extracts them, so that the flow ends on sign-off's
# figures. Its summary and worst paths replace the finishing step's own
# 6_finish.rpt, and its worst slack and TNS the timing figures of that step's
# metrics, which time the flow's constraints with scan_en free at 8.62 ns, a
# mode that the chip never runs.
TOP_FINAL = $(TOP_WORK)/final_report
FINAL_MODES = func bist shift
FINAL_CORNERS = slow typ fast

$(eval $(call top_stage,report,finish quad-views,$(addprefix $(PROJECT_DIR)/scripts/,final_report.tcl final_summary.py \
  level_load.tcl extract_spef.tcl spef_corners.py) $(TOP_SDC_FILES),, \
  $(TOP_REPORTS)/6_finish.rpt, \
  rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL) && cd $(PROJECT_DIR) && \
  DEF=$(TOP_RESULTS)/6_final.def MACRO_LEFS=$(QUAD_VIEWS)/rrf_quad.lef SPEF=$(TOP_FINAL)/rrf_top.spef \
    $(LAYOUT_RUNNER) scripts/extract_spef.tcl > $(TOP_FINAL)/extract.log 2>&1 && \
  python3 scripts/spef_corners.py $(TOP_FINAL)/rrf_top.spef $(TOP_FINAL)/rrf_top && \
  for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
    LEVEL=top MODE=$$$$mode CORNER=$$$$corner DEF=$(TOP_RESULTS)/6_final.def QUAD_VIEWS=$(QUAD_VIEWS) \
      SPEF=$(TOP_FINAL)/rrf_top_$$$$corner.spef REPORT=$(TOP_FINAL)/$$$${mode}_$$$$corner.rpt \
      $(LAYOUT_RUNNER) scripts/final_report.tcl > $(TOP_FINAL)/$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
    grep '^final ' $(TOP_FINAL)/$$$${mode}_$$$$corner.log >> $(TOP_FINAL)/summary.txt || exit 1; \
  done; done && \
  python3 scripts/final_summary.py $(TOP_FINAL) --report $(TOP_REPORTS)/6_finish.rpt \
    --metrics $(TOP_LOGS)/6_report.json))
