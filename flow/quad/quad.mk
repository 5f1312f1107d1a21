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
  $(SYNTH) $(TOOLS_DIR)/synth.tcl designs/rrf_quad.json constraints/rrf_quad.sdc $(QUAD_SYNTH) > $(QUAD_SYNTH)/synth.log 2>&1 && \
  grep -E 'FLOW-04[0-2]' $(QUAD_SYNTH)/synth.log))

$(eval $(call quad_stage,floorplan,synth, \
  $(addprefix $(QUAD_FLOW)/,floorplan_size.tcl floorplan.tcl scan_cells.tcl scan_swap.tcl tracks.tcl fastroute.tcl pdn.tcl), \
  tools netlist_and_constraints memories corners floorplan, \
  $(QUAD_RESULTS)/2_floorplan.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-yosys do-1_synth do-floorplan && \
  mkdir -p $(QUAD_OUT) && QUAD_ODB=$(QUAD_RESULTS)/2_floorplan.odb QUAD_DEF=$(QUAD_OUT)/rrf_quad_floorplan.def $(PNR) -exit $(QUAD_FLOW)/write_def.tcl > $(QUAD_OUT)/floorplan_def.log 2>&1))

$(eval $(call quad_stage,place,floorplan,$(addprefix $(QUAD_FLOW)/,pins.tcl scan_stitch.tcl), \
  placement timing_repair, \
  $(QUAD_RESULTS)/3_place.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-place && \
  mkdir -p $(QUAD_OUT) && cp $(QUAD_RESULTS)/rrf_quad_scan_map.txt $(QUAD_OUT)/ && QUAD_ODB=$(QUAD_RESULTS)/3_place.odb QUAD_DEF=$(QUAD_OUT)/rrf_quad_placed.def $(PNR) -exit $(QUAD_FLOW)/write_def.tcl > $(QUAD_OUT)/placed_def.log 2>&1))

$(eval $(call quad_stage,cts,place,$(QUAD_FLOW)/cts_post.tcl, \
  clock_tree, \
  $(QUAD_RESULTS)/4_cts.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-cts))

$(eval $(call quad_stage,grt,cts,$(QUAD_FLOW)/antennas.tcl,routing, \
  $(QUAD_RESULTS)/5_1_grt.odb, \
  cd $(QUAD_ROOT) && $(QUAD_ORFS) do-5_1_grt))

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
$(eval $(call quad_stage,views,final,$(QUAD_FLOW)/views.tcl,, \
  $(QUAD_OUT)/rrf_quad.lef $(QUAD_OUT)/rrf_quad_slow.lib $(QUAD_OUT)/rrf_quad_typ.lib $(QUAD_OUT)/rrf_quad_fast.lib, \
  cd $(QUAD_ROOT) && for corner in slow typ fast; do \
    QUAD_RESULTS=$(QUAD_RESULTS) QUAD_OUT=$(QUAD_OUT) QUAD_CORNER=$$$$corner $(PNR) -exit $(QUAD_FLOW)/views.tcl > $(QUAD_OUT)/views_$$$$corner.log 2>&1 || exit 1; \
  done))

# picture of the routed partition
$(QUAD_OUT)/rrf_quad.png: $(QUAD_KEYS)/final.done $(QUAD_FLOW)/picture.tcl
	QUAD_DEF=$(QUAD_OUT)/rrf_quad.def QUAD_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init $(QUAD_FLOW)/picture.tcl > $(QUAD_OUT)/picture.log 2>&1

.PHONY: quad-picture
quad-picture: $(QUAD_OUT)/rrf_quad.png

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
