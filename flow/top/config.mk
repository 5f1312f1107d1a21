# Top level rrf_top on ihp-sg13g2

# design
export DESIGN_NAME = rrf_top
export DESIGN_NICKNAME = top
export PLATFORM = ihp-sg13g2

TOP_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export TOP_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/top

# tools
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(PNR)
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/rrf_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rrf_top.sdc
export TOP_SDC = $(SDC_FILE)

# partition views
# top.mk copies them from the partition's own run.
QUAD_VIEWS ?= $(WORK_HOME)/quad_views
export QUAD_LEF = $(QUAD_VIEWS)/rrf_quad.lef
export ADDITIONAL_LEFS = $(QUAD_LEF)
export ADDITIONAL_GDS = $(QUAD_VIEWS)/rrf_quad.gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(QUAD_VIEWS)/rrf_quad_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(QUAD_VIEWS)/rrf_quad_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# timing repair
# The floorplan repairs timing too, so these settings stand ahead of it and
# key every stage. Repair keeps the buffers it finds, because removing them
# once took the input buffers off hit_valid and two hit_data bits, which then
# drove logic straight from the port.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
export SKIP_BUFFER_REMOVAL = 1
# Sign-off extracts slow nets with 12% more capacitance than the flow's
# estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# floorplan
# The outline follows from the partition's size, the 300 um spine and the
# 40 um channel (outline.tcl).
export DIE_AREA = $(shell tclsh $(TOP_DIR)/outline.tcl die $(QUAD_LEF))
export CORE_AREA = $(shell tclsh $(TOP_DIR)/outline.tcl core $(QUAD_LEF))
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# Pins are placed from release 1.1's pin file (Integration notes, Placement).
# An empty PIN_PLACEMENT_FILE lets the stock placer order them again.
export PIN_PLACEMENT_FILE ?= $(TOP_DIR)/rrf_top_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_from_file.tcl
export POST_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_status.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(TOP_DIR)/rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl

# clock tree
# Leaves stay within the kit's fanout limit of 8. The partitions' views carry
# their inner clock latency, which the tree balances the top's registers to.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 7

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 0
