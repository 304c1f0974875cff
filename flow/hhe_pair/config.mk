# hhe_pair on IHP SG13G2, by stage of the flow

PAIR_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
PAIR_ROOT := $(abspath $(PAIR_FLOW)/../..)

export DESIGN_NAME = hhe_pair
export DESIGN_NICKNAME = hhe_pair
export PLATFORM = ihp-sg13g2

# constraints
export SDC_FILE = $(PAIR_ROOT)/constraints/hhe_pair_func.sdc
export PAIR_SDC = $(SDC_FILE)

# the hardened engine, from its own layout
PAIR_ENGINE_VIEWS ?= $(PAIR_ROOT)/build/hhe/views
export ADDITIONAL_LEFS = $(PAIR_ENGINE_VIEWS)/hhe.lef
export ADDITIONAL_GDS = $(PAIR_ENGINE_VIEWS)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PAIR_ENGINE_VIEWS)/hhe_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PAIR_ENGINE_VIEWS)/hhe_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline, macro places and pins of each variant are written from the
# engine's LEF into PAIR_LAYOUT.
include $(PAIR_LAYOUT)/layout.mk
export PAIR_LAYOUT_TCL = $(PAIR_LAYOUT)/layout.tcl
export MAKE_TRACKS = $(PAIR_ROOT)/flow/hhe/tracks.tcl
export FASTROUTE_TCL = $(PAIR_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PAIR_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PAIR_FLOW)/macros.tcl
export TAPCELL_TCL = $(PAIR_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL = $(PAIR_FLOW)/clocks.tcl
export PDN_TCL = $(PAIR_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
# Only the repeaters on the scan chains between the engines move, so the
# placer needs neither timing nor routability passes.
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# The ports meet the engine pins with no buffer, as in the array, and their
# nets are kept from every repair (floorplan.tcl).
export DONT_BUFFER_PORTS = 1

# clock tree
# The split of each clock is built before placement (clocks.tcl) and left
# alone by the tree builder, which finds nothing else to build.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PAIR_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PAIR_FLOW)/antenna.tcl
export POST_DETAIL_ROUTE_TCL = $(PAIR_FLOW)/seam.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(PAIR_FLOW)/ports.tcl
