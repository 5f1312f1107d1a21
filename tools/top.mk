# Tool rules of the top level, beside tools.mk

TOP_SYNTH_DIR ?= $(PROJECT_DIR)/build/top/synth

# $(call top_synth,DESIGN_JSON,SDC,OUT_DIR,QUAD_LIB,QUAD_LEF)
# Commands of the synthesis stage: OUT_DIR/rrf_top.v with every rrf_quad kept
# as an instance of its view.
top_synth = mkdir -p $(3) && cd $(PROJECT_DIR) && \
  $(SYNTH) $(TOOLS_DIR)/synth_top.tcl $(1) $(2) $(3) $(4) $(5) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; false)

# The project's own timing scripts run in the place-and-route tool, which
# reads OpenSTA's commands and takes flat timing much faster than sta.
TIMING_RUNNER ?= $(PNR) -exit
