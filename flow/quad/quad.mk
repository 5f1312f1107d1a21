# Quadrant partition build: synthesis, then the stock flow stage by stage.
# Run from the project root:  make -f flow/quad/quad.mk quad-views
# Each stage reruns only when the content of its inputs changes: its key file
# holds a hash of its scripts, its settings and the result of the stage before.

QUAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
QUAD_ROOT := $(abspath $(QUAD_FLOW)/../..)
include $(QUAD_ROOT)/tools/tools.mk
include $(QUAD_ROOT)/flow/stage.mk

QUAD_WORK ?= $(QUAD_ROOT)/build/quad
QUAD_SYNTH = $(QUAD_WORK)/synth
QUAD_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/quad/base
QUAD_REPORTS = $(QUAD_WORK)/reports/ihp-sg13g2/quad/base
QUAD_LOGS = $(QUAD_WORK)/logs/ihp-sg13g2/quad/base
QUAD_OUT = $(QUAD_WORK)/views
QUAD_KEYS = $(QUAD_WORK)/keys
QUAD_CONFIG = $(QUAD_FLOW)/config.mk
QUAD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QUAD_CONFIG) WORK_HOME=$(QUAD_WORK)

QUAD_JSON = $(QUAD_ROOT)/designs/rrf_quad.json
QUAD_RTL = $(addprefix $(QUAD_ROOT)/,$(shell sed -n '/"files"/,/]/{p;/]/q}' $(QUAD_JSON) | grep -o 'rtl/[^"]*'))
QUAD_SDC = $(wildcard $(QUAD_ROOT)/constraints/rrf_quad*.sdc)

QUAD_SECTIONS = tools|netlist and constraints|memories|corners|floorplan|placement|clock tree|timing repair|routing|finishing

# $(call quad_stage,NAME,PREVIOUS,FILES,SECTIONS,RESULT,COMMANDS)
quad_stage = $(call flow_stage,$(QUAD_KEYS),$(QUAD_CONFIG),$(QUAD_SECTIONS),quad-$(1),$(1),$(2),$(3),$(4),$(5),$(6))

$(eval $(call quad_stage,synth,,$(QUAD_JSON) $(QUAD_RTL) $(QUAD_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,, \
  $(QUAD_SYNTH)/rrf_quad.v, \
  mkdir -p $(QUAD_SYNTH) && cd $(QUAD_ROOT) && \
  $(SYNTH) $(TOOLS_DIR)/synth.tcl designs/rrf_quad.json constraints/rrf_quad_synth.sdc $(QUAD_SYNTH) > $(QUAD_SYNTH)/synth.log 2>&1 && \
  grep -E 'FLOW-04[0-2]' $(QUAD_SYNTH)/synth.log))

$(eval $(call quad_stage,floorplan,synth, \
  $(addprefix $(QUAD_FLOW)/,floorplan_size.tcl floorplan.tcl scan_cells.tcl scan_swap.tcl tracks.tcl fastroute.tcl pdn.tcl \
    spares.tcl ../spares.tcl), \
  tools netlist_and_constraints memories corners floorplan, \
  $(QUAD_RESULTS)/2_floorplan.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-yosys do-1_synth do-floorplan && \
  mkdir -p $(QUAD_OUT) && QUAD_ODB=$(QUAD_RESULTS)/2_floorplan.odb QUAD_DEF=$(QUAD_OUT)/rrf_quad_floorplan.def $(PNR) -exit $(QUAD_FLOW)/write_def.tcl > $(QUAD_OUT)/floorplan_def.log 2>&1))

$(eval $(call quad_stage,place,floorplan,$(addprefix $(QUAD_FLOW)/,pins.tcl rrf_quad_pins.tcl scan_stitch.tcl \
    ../pins_from_file.tcl ../pins_status.tcl), \
  placement timing_repair, \
  $(QUAD_RESULTS)/3_place.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-place && \
  mkdir -p $(QUAD_OUT) && cp $(QUAD_RESULTS)/rrf_quad_scan_map.txt $(QUAD_OUT)/ && QUAD_ODB=$(QUAD_RESULTS)/3_place.odb QUAD_DEF=$(QUAD_OUT)/rrf_quad_placed.def $(PNR) -exit $(QUAD_FLOW)/write_def.tcl > $(QUAD_OUT)/placed_def.log 2>&1))

$(eval $(call quad_stage,cts,place,$(QUAD_FLOW)/cts_post.tcl, \
  clock_tree, \
  $(QUAD_RESULTS)/4_cts.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-cts))

# The router writes its congestion reports only when overflow is left, so
# the old ones go first: a report never outlives its own run.
$(eval $(call quad_stage,grt,cts,$(QUAD_FLOW)/antennas.tcl,routing, \
  $(QUAD_RESULTS)/5_1_grt.odb, \
  rm -f $(QUAD_REPORTS)/congestion*.rpt && \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-5_1_grt && \
  python3 $(TOOLS_DIR)/route_overflow.py $(QUAD_LOGS)/5_1_grt.log))

$(eval $(call quad_stage,route,grt,,, \
  $(QUAD_RESULTS)/5_route.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(eval $(call quad_stage,final,route,,finishing, \
  $(QUAD_RESULTS)/6_final.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-finish do-gds && \
  mkdir -p $(QUAD_OUT) && cp $(QUAD_RESULTS)/6_final.def $(QUAD_OUT)/rrf_quad.def && \
  cp $(QUAD_RESULTS)/6_final.gds $(QUAD_OUT)/rrf_quad.gds && cp $(QUAD_RESULTS)/6_final.v $(QUAD_OUT)/rrf_quad.v))

# One session for each corner, so that every view holds its own corner's
# delays only.
$(eval $(call quad_stage,views,final,$(QUAD_FLOW)/views.tcl $(QUAD_ROOT)/scripts/spef_corners.py \
  $(addprefix $(QUAD_ROOT)/constraints/,rrf_quad_views.sdc rrf_quad_ports.sdc),, \
  $(QUAD_OUT)/rrf_quad.lef $(QUAD_OUT)/rrf_quad_slow.lib $(QUAD_OUT)/rrf_quad_typ.lib $(QUAD_OUT)/rrf_quad_fast.lib \
  $(addprefix $(QUAD_OUT)/rrf_quad_clock_,slow.txt typ.txt fast.txt), \
  cd $(QUAD_ROOT) && python3 scripts/spef_corners.py $(QUAD_RESULTS)/6_final.spef $(QUAD_OUT)/rrf_quad && \
  for corner in slow typ fast; do \
    QUAD_RESULTS=$(QUAD_RESULTS) QUAD_OUT=$(QUAD_OUT) QUAD_CORNER=$$$$corner $(PNR) -exit $(QUAD_FLOW)/views.tcl > $(QUAD_OUT)/views_$$$$corner.log 2>&1 || exit 1; \
  done))

# pictures, drawn from a DEF with KLayout's Python module
PICTURE = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) $(QUAD_ROOT)/scripts/layout_picture.py
PICTURE_LEF = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# routed partition: macros, registers by unit and pins by port group
$(QUAD_OUT)/rrf_quad.png: $(QUAD_KEYS)/final.done $(QUAD_ROOT)/scripts/layout_picture.py
	$(PICTURE) cells $(QUAD_OUT)/rrf_quad.def $@ $(PICTURE_LEF) --title "rrf_quad, routed: registers colored by unit" \
	  > $(QUAD_OUT)/picture.log 2>&1 || { cat $(QUAD_OUT)/picture.log; exit 1; }

.PHONY: quad-picture
quad-picture: $(QUAD_OUT)/rrf_quad.png

# Overflow of the global route on its own report. A route without overflow
# leaves no report, and then this rule fails rather than draw an empty map.
$(QUAD_OUT)/rrf_quad_congestion.png: $(QUAD_KEYS)/grt.done $(QUAD_ROOT)/scripts/layout_picture.py
	mkdir -p $(QUAD_OUT)
	QUAD_ODB=$(QUAD_RESULTS)/5_1_grt.odb QUAD_DEF=$(QUAD_OUT)/rrf_quad_grt.def $(PNR) -exit $(QUAD_FLOW)/write_def.tcl \
	  > $(QUAD_OUT)/grt_def.log 2>&1
	$(PICTURE) congestion $(QUAD_REPORTS)/congestion.rpt $(QUAD_OUT)/rrf_quad_grt.def $@ $(PICTURE_LEF) \
	  --title "rrf_quad, global route" > $(QUAD_OUT)/congestion.log 2>&1; \
	  status=$$?; cat $(QUAD_OUT)/congestion.log; exit $$status

.PHONY: quad-congestion
quad-congestion: $(QUAD_OUT)/rrf_quad_congestion.png

# equivalence of the synthesized netlist with the RTL
$(eval $(call equiv_rules,$(QUAD_JSON),$(QUAD_SYNTH),$(QUAD_WORK)/equiv,rrf_quad,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib))

.PHONY: quad-equiv
quad-equiv: $(QUAD_WORK)/equiv/equiv.pass
$(QUAD_WORK)/equiv/equiv.pass: $(QUAD_KEYS)/synth.done

# equivalence of the placed netlist, with scan, with the RTL
$(eval $(call equiv_placed_rules,$(QUAD_JSON),$(QUAD_RESULTS)/3_place.odb,$(QUAD_WORK)/equiv_placed,rrf_quad,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib))

.PHONY: quad-equiv-placed
quad-equiv-placed: $(QUAD_WORK)/equiv_placed/equiv.pass
$(QUAD_RESULTS)/3_place.odb: $(QUAD_KEYS)/place.done

# final report
# One session for each mode and corner on the routed layout, with parasitics
# extracted as sign-off extracts them, so that the flow ends on sign-off's
# figures. Its summary and worst paths replace the finishing step's own
# 6_finish.rpt, and its worst slack and TNS the timing figures of that step's
# metrics, which time the flow's constraints with scan_en free at 8.62 ns, a
# mode that the chip never runs.
QUAD_FINAL = $(QUAD_WORK)/final_report
QUAD_TIMING_RUNNER ?= openroad -no_init -exit
FINAL_MODES = func bist shift
FINAL_CORNERS = slow typ fast

$(eval $(call quad_stage,report,final,$(addprefix $(QUAD_ROOT)/scripts/,final_report.tcl final_summary.py \
  level_load.tcl extract_spef.tcl spef_corners.py) $(QUAD_SDC),, \
  $(QUAD_REPORTS)/6_finish.rpt, \
  rm -rf $(QUAD_FINAL) && mkdir -p $(QUAD_FINAL) && cd $(QUAD_ROOT) && \
  DEF=$(QUAD_RESULTS)/6_final.def SPEF=$(QUAD_FINAL)/rrf_quad.spef \
    $(QUAD_TIMING_RUNNER) scripts/extract_spef.tcl > $(QUAD_FINAL)/extract.log 2>&1 && \
  python3 scripts/spef_corners.py $(QUAD_FINAL)/rrf_quad.spef $(QUAD_FINAL)/rrf_quad && \
  for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
    LEVEL=quad MODE=$$$$mode CORNER=$$$$corner DEF=$(QUAD_RESULTS)/6_final.def \
      SPEF=$(QUAD_FINAL)/rrf_quad_$$$$corner.spef REPORT=$(QUAD_FINAL)/$$$${mode}_$$$$corner.rpt \
      $(QUAD_TIMING_RUNNER) scripts/final_report.tcl > $(QUAD_FINAL)/$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
    grep '^final ' $(QUAD_FINAL)/$$$${mode}_$$$$corner.log >> $(QUAD_FINAL)/summary.txt || exit 1; \
  done; done && \
  python3 scripts/final_summary.py $(QUAD_FINAL) --report $(QUAD_REPORTS)/6_finish.rpt \
    --metrics $(QUAD_LOGS)/6_report.json))
# Metal-only trial on a copy of the routed partition: a spare inverter pair
# joins one net and is routed, and the released database stays as it is.
QUAD_ECO = $(QUAD_WORK)/eco_trial
QUAD_ECO_INPUTS = $(addprefix $(QUAD_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) $(QUAD_OUT)/rrf_quad.def

.PHONY: quad-eco-trial
quad-eco-trial:
	@for input in $(QUAD_ECO_INPUTS); do test -f $$input || { echo "quad-eco-trial: missing $$input"; exit 1; }; done
	rm -rf $(QUAD_ECO) && mkdir -p $(QUAD_ECO)
	cp $(QUAD_RESULTS)/6_final.odb $(QUAD_ECO)/rrf_quad_eco.odb
	cd $(QUAD_ROOT) && ECO_ODB=$(QUAD_ECO)/rrf_quad_eco.odb ECO_SDC=$(QUAD_RESULTS)/6_final.sdc \
	  ECO_SPEF=$(QUAD_RESULTS)/6_final.spef ECO_OUT=$(QUAD_ECO) \
	  $(PNR) -exit -no_init -threads 4 $(QUAD_FLOW)/eco_trial.tcl > $(QUAD_ECO)/eco_trial.log 2>&1 \
	  || { tail -20 $(QUAD_ECO)/eco_trial.log; exit 1; }
	cat $(QUAD_ECO)/eco_trial.txt
