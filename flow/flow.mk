# Layout of hhe through placement, on the stock flow with our hooks.
# The root Makefile includes this after tools/tools.mk, which gives the
# layout tool (FLOW_TOOLS), the thread count and the netlist's path.

HHE_NETLIST ?= build/hhe/synth/hhe.v
HHE_THREADS = $(or $(TOOL_THREADS),8)
HHE_WORK = $(abspath build/hhe/flow)
HHE_RESULTS = $(HHE_WORK)/results/ihp-sg13g2/hhe/base
HHE_OBJECTS = $(HHE_WORK)/objects/ihp-sg13g2/hhe/base
HHE_REPORTS = $(HHE_WORK)/reports/ihp-sg13g2/hhe/base

# The netlist and the SDC enter the flow as its synthesis results, and -o
# keeps the flow from making them again. A new netlist therefore removes
# 1_synth.odb itself.
HHE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/hhe/config.mk) WORK_HOME=$(HHE_WORK) \
    NUM_CORES=$(HHE_THREADS) $(FLOW_TOOLS) \
    -o $(HHE_RESULTS)/1_2_yosys.v -o $(HHE_RESULTS)/1_2_yosys.sdc

# outline, macro rows, regions and pins, fixed by the first synthesis
.PHONY: outline
outline: $(HHE_NETLIST)
	python3 scripts/floorplan.py --netlist $< --json flow/hhe/layout.json \
	    --tcl flow/hhe/layout.tcl --make flow/hhe/layout.mk

$(HHE_RESULTS)/1_2_yosys.v: $(HHE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(HHE_RESULTS)/1_synth.odb

$(HHE_RESULTS)/1_2_yosys.sdc: constraints/hhe_func.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(HHE_RESULTS)/1_synth.odb

# units of the cells that synthesis left unnamed, for the regions
$(HHE_OBJECTS)/units.tcl: $(HHE_NETLIST) scripts/floorplan.py
	mkdir -p $(@D)
	python3 scripts/floorplan.py --netlist $< --units $@ > /dev/null

# A changed hook or setting removes the database of its stage, so that the
# flow runs that stage again and every stage after it.
define hhe_stage_inputs
$(HHE_RESULTS)/$(1).inputs: $(2)
	mkdir -p $$(@D)
	rm -f $(HHE_RESULTS)/$(1).odb
	touch $$@
HHE_STAGE_INPUTS += $(HHE_RESULTS)/$(1).inputs
endef
$(eval $(call hhe_stage_inputs,2_1_floorplan,flow/hhe/config.mk flow/hhe/layout.mk flow/hhe/layout.tcl \
    flow/hhe/tracks.tcl flow/hhe/fastroute.tcl flow/hhe/floorplan.tcl))
$(eval $(call hhe_stage_inputs,2_2_floorplan_macro,flow/hhe/macros.tcl $(HHE_OBJECTS)/units.tcl))
$(eval $(call hhe_stage_inputs,2_4_floorplan_pdn,flow/hhe/pdn.tcl))
$(eval $(call hhe_stage_inputs,3_3_place_gp,flow/hhe/global_place.tcl flow/hhe/scan.tcl flow/hhe/report.tcl))
$(eval $(call hhe_stage_inputs,3_5_place_dp,flow/hhe/detail_place.tcl flow/hhe/report.tcl))

HHE_FLOW_INPUTS = $(HHE_RESULTS)/1_2_yosys.v $(HHE_RESULTS)/1_2_yosys.sdc $(HHE_OBJECTS)/units.tcl

.PHONY: floorplan place
floorplan: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) floorplan

place: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) place

# placed design against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --def $(HHE_RESULTS)/3_place.def \
	    --layout flow/hhe/layout.json --config flow/hhe/config.mk

# picture of the placement
HHE_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

doc/hhe_placed.png: $(HHE_RESULTS)/3_place.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(HHE_PICTURE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(HHE_REPORTS)/picture.log 2>&1
