# hhe on IHP SG13G2, by stage of the flow

HHE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
HHE_ROOT := $(abspath $(HHE_FLOW)/../..)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = hhe
export DESIGN_NICKNAME = hhe
export PLATFORM = ihp-sg13g2

# netlist and constraints
# The flow reads a copy of the functional constraints without the case
# analysis on scan_en and scan_mode (flow.mk makes it), so that repair also
# sees the shift paths and the scan enable's tree.
export SDC_FILE = $(HHE_ROOT)/build/hhe/constraints/hhe_func_flow.sdc
export HHE_SDC = $(SDC_FILE)

# libraries: slow for setup, fast for hold, SRAM views at both
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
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

# Repair may change a cell for any of its kind, not only one of the same
# width. Held to the footprint, the placer's buffers stayed at
# sg13g2_buf_1 on wires of 0.2 pF. The platform sets it after this file,
# hence the override.
override export MATCH_CELL_FOOTPRINT = 0

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HHE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HHE_FLOW)/detail_place.tcl

# clock tree
# The cells' fanout limit of 8 binds the leaves. CTS_ARGS replaces the
# cluster settings, so they are given here as options. Without a skew limit
# the tree builder spends skew on timing. The libraries' own slew aim
# (84 ps at the slow corner) gave a tree 37 levels deep; 200 ps at the slow
# corner is about 120 ps at the typical one.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.35 -max_slew 0.2
# The SDC is read again after the tree, so timing repair waits for it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HHE_FLOW)/cts.tcl
# The SRAM inputs need about 1 ns of hold at the slow corner and 0.4 ns at
# the fast one, so their repair keeps a margin for the wires still to come.
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HHE_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HHE_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS = 1

# finishing
# The hold ECO on the routed layout aims at this margin on extracted wires.
export ECO_HOLD_MARGIN = 0.05
export POST_FINAL_REPORT_TCL = $(HHE_FLOW)/final_report.tcl
# Fill cells only: decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
