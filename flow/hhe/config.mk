# hhe on IHP SG13G2, by stage of the flow

HHE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
HHE_ROOT := $(abspath $(HHE_FLOW)/../..)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = hhe
export DESIGN_NICKNAME = hhe
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SDC_FILE = $(HHE_ROOT)/constraints/hhe_func.sdc
export HHE_SDC = $(SDC_FILE)

# libraries: slow for setup, fast for hold, SRAM views at both
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
include $(HHE_FLOW)/layout.mk
export MAKE_TRACKS = $(HHE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(HHE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(HHE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HHE_FLOW)/macros.tcl
export PDN_TCL = $(HHE_FLOW)/pdn.tcl
# Synthesis buffers go before placement instead of a timing repair on an
# unplaced netlist.
export REMOVE_ABC_BUFFERS = 1

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HHE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HHE_FLOW)/detail_place.tcl

# clock tree
# The SDC is read again after the tree, so timing repair waits for it.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HHE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
