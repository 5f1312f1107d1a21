# Quadrant partition rrf_quad on ihp-sg13g2

export DESIGN_NAME = rrf_quad
export DESIGN_NICKNAME = quad
export PLATFORM = ihp-sg13g2

QUAD_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(QUAD_DIR)/../..)
export QUAD_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/quad

# tools
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(PNR)
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/rrf_quad.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rrf_quad.sdc
export QUAD_SDC = $(SDC_FILE)

# memories
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export QUAD_SRAM = $(SRAM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# corners, each with the memory's view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The core is sized from the netlist in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(QUAD_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(QUAD_DIR)/floorplan.tcl
export MAKE_TRACKS = $(QUAD_DIR)/tracks.tcl
export FASTROUTE_TCL = $(QUAD_DIR)/fastroute.tcl
export PDN_TCL = $(QUAD_DIR)/pdn.tcl
# Spare cells go in once the straps are drawn, so that they keep clear of them.
export POST_PDN_TCL = $(QUAD_DIR)/spares.tcl
# The floorplan hook draws the macros' keep-outs itself.
export MACRO_PLACE_HALO = 0 0
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PRE_IO_PLACEMENT_TCL = $(QUAD_DIR)/pins.tcl
# Pins are placed from release 1.1's pin file (Integration notes, Placement).
# An empty PIN_PLACEMENT_FILE lets the stock placer order them again.
export PIN_PLACEMENT_FILE ?= $(QUAD_DIR)/rrf_quad_pins.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_status.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QUAD_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -random_seed 1

# clock tree
# Leaves stay within the kit's fanout limit of 8 and skew is bounded, so that
# port registers sit near the mean arrival that the port budgets count from.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_slew 0.15 -max_skew 0.25
export POST_CTS_TCL = $(QUAD_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
# Sign-off extracts slow nets with 11% more capacitance than the flow's
# estimate, which left a memory output 8% over its pin limit.
export CAP_MARGIN = 20
export SLEW_MARGIN = 10

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(QUAD_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 7

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 0
