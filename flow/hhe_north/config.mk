# hhe_north on IHP SG13G2, by stage of the flow

NORTH_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
NORTH_ROOT := $(abspath $(NORTH_FLOW)/../..)
PAIR_HOOKS := $(NORTH_ROOT)/flow/hhe_pair

export DESIGN_NAME = hhe_north
export DESIGN_NICKNAME = hhe_north
export PLATFORM = ihp-sg13g2

# constraints
export SDC_FILE = $(NORTH_ROOT)/flow/hhe_north/north.sdc

# the hardened engine, from its own layout
NORTH_ENGINE_VIEWS ?= $(NORTH_ROOT)/build/hhe/views
export ADDITIONAL_LEFS = $(NORTH_ENGINE_VIEWS)/hhe.lef
export ADDITIONAL_GDS = $(NORTH_ENGINE_VIEWS)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(NORTH_ENGINE_VIEWS)/hhe_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(NORTH_ENGINE_VIEWS)/hhe_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# The outline, macro places and pins are written from the engine's LEF into
# NORTH_LAYOUT. The side margins and the rows there are the pair's.
include $(NORTH_LAYOUT)/layout.mk
export NORTH_LAYOUT_TCL = $(NORTH_LAYOUT)/layout.tcl
export MAKE_TRACKS = $(NORTH_ROOT)/flow/hhe/tracks.tcl
export FASTROUTE_TCL = $(PAIR_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(NORTH_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(NORTH_FLOW)/macros.tcl
export TAPCELL_TCL = $(PAIR_HOOKS)/tapcell.tcl
export PDN_TCL = $(NORTH_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
# No cell of the stack moves, so the placer needs no timing or routability passes.
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(PAIR_HOOKS)/ports.tcl
