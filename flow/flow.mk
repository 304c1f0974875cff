# Layout of hhe on the stock flow with our hooks.
# The root Makefile includes this after tools/tools.mk, which gives the
# layout tool (FLOW_TOOLS), the thread count and the netlist's path.

HHE_NETLIST ?= build/hhe/synth/hhe.v
HHE_THREADS = $(or $(TOOL_THREADS),8)
HHE_WORK ?= $(abspath build/hhe/flow)
# The release layout is the flow's variant base. The ECO of a later release
# (eco/eco.mk) writes the variant eco, whose views and hand-off come from the
# same targets with HHE_VARIANT=eco.
HHE_VARIANT ?= base
HHE_RESULTS = $(HHE_WORK)/results/ihp-sg13g2/hhe/$(HHE_VARIANT)
HHE_OBJECTS = $(HHE_WORK)/objects/ihp-sg13g2/hhe/$(HHE_VARIANT)
HHE_REPORTS = $(HHE_WORK)/reports/ihp-sg13g2/hhe/$(HHE_VARIANT)

# The netlist and the SDC enter the flow as its synthesis results, and -o
# keeps the flow from making them again. A new netlist therefore removes
# 1_synth.odb itself.
HHE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/hhe/config.mk) WORK_HOME=$(HHE_WORK) \
    NUM_CORES=$(HHE_THREADS) $(FLOW_TOOLS) FLOW_VARIANT=$(HHE_VARIANT) \
    -o $(HHE_RESULTS)/1_2_yosys.v -o $(HHE_RESULTS)/1_2_yosys.sdc

# outline, macro rows, regions and pins, fixed by the first synthesis
.PHONY: outline
outline: $(HHE_NETLIST)
	python3 scripts/floorplan.py --netlist $< --json flow/hhe/layout.json \
	    --tcl flow/hhe/layout.tcl --make flow/hhe/layout.mk

# A stage is redone when the content of its inputs changes, not their
# dates, so a copy or a stamp is only rewritten when it differs.
$(HHE_RESULTS)/1_2_yosys.v: $(HHE_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(HHE_RESULTS)/1_synth.odb; }
	touch -r $< $@

# The flow's constraints leave scan_en and scan_mode free, so that repair
# also sees the shift paths: the functional SDC less their case analysis
# and its comments. Both ports are constant in every sign-off mode, so their
# own setup and recovery paths at the functional period are cut, while
# their hold paths stay.
HHE_FLOW_SDC = build/hhe/constraints/hhe_func_flow.sdc

$(HHE_FLOW_SDC): constraints/hhe_func.sdc flow/flow.mk
	mkdir -p $(@D)
	awk '/^#/ { held = held $$0 "\n"; next } \
	     /^set_case_analysis .*scan_(en|mode)/ { held = ""; next } \
	     { printf "%s", held; held = ""; print }' $< > $@
	! grep -q 'case_analysis.*scan_' $@
	printf '\n%s\n%s\n' '# scan controls, flow only' \
	    'set_false_path -setup -from [get_ports {scan_en scan_mode}]' >> $@

$(HHE_RESULTS)/1_2_yosys.sdc: $(HHE_FLOW_SDC)
	mkdir -p $(@D)
	cmp -s $< $@ || { cp $< $@ && rm -f $(HHE_RESULTS)/1_synth.odb; }
	touch -r $< $@

# units of the cells that synthesis left unnamed, for the regions
$(HHE_OBJECTS)/units.tcl: $(HHE_NETLIST) scripts/floorplan.py
	mkdir -p $(@D)
	python3 scripts/floorplan.py --netlist $< --units $@ > /dev/null

# A changed hook or setting removes the database of its stage, so that the
# flow runs that stage again and every stage after it.
define hhe_stage_inputs
$(HHE_RESULTS)/$(1).inputs: $(2)
	mkdir -p $$(@D)
	sha256sum $(2) > $$@.new
	cmp -s $$@.new $$@ || { mv $$@.new $$@ && rm -f $(HHE_RESULTS)/$(1).odb; }
	rm -f $$@.new
	touch $$@
HHE_STAGE_INPUTS += $(HHE_RESULTS)/$(1).inputs
endef
$(eval $(call hhe_stage_inputs,2_1_floorplan,flow/hhe/config.mk flow/hhe/layout.mk flow/hhe/layout.tcl \
    flow/hhe/tracks.tcl flow/hhe/fastroute.tcl flow/hhe/floorplan.tcl $(HHE_FLOW_SDC)))
$(eval $(call hhe_stage_inputs,2_2_floorplan_macro,flow/hhe/macros.tcl $(HHE_OBJECTS)/units.tcl))
$(eval $(call hhe_stage_inputs,2_4_floorplan_pdn,flow/hhe/pdn.tcl))
$(eval $(call hhe_stage_inputs,3_3_place_gp,flow/hhe/global_place.tcl flow/hhe/scan.tcl flow/hhe/ports.tcl flow/hhe/report.tcl))
$(eval $(call hhe_stage_inputs,3_5_place_dp,flow/hhe/detail_place.tcl flow/hhe/report.tcl))
$(eval $(call hhe_stage_inputs,4_1_cts,flow/hhe/cts.tcl flow/hhe/report.tcl))
$(eval $(call hhe_stage_inputs,5_1_grt,flow/hhe/route_layers.tcl flow/hhe/global_route.tcl flow/hhe/report.tcl))
$(eval $(call hhe_stage_inputs,6_1_fill,flow/hhe/final_report.tcl))

HHE_FLOW_INPUTS = $(HHE_RESULTS)/1_2_yosys.v $(HHE_RESULTS)/1_2_yosys.sdc $(HHE_OBJECTS)/units.tcl

.PHONY: floorplan place cts grt route final
floorplan: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) floorplan

place: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) place

cts: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) cts

grt: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) grt

route: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) route

# Everything through the final DEF and GDS. The GDS writer dates the file
# with the time of the run, so its dates are then set to one fixed time
# (scripts/gds_dates.py), and two runs of one commit give the same file.
# The hold ECO on the routed
# layout takes the place of the flow's metal fill step (6_1_fill), which
# this design does not use, so the final report and GDS follow from it.
final: $(HHE_FLOW_INPUTS) $(HHE_STAGE_INPUTS)
	$(HHE_FLOW) route
	$(HHE_FLOW) run RUN_SCRIPT=$(abspath flow/hhe/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	$(HHE_FLOW) do-6_final.sdc do-6_report do-gds
	python3 scripts/gds_dates.py $(HHE_RESULTS)/6_final.gds
	test -s $(HHE_RESULTS)/6_final.def -a -s $(HHE_RESULTS)/6_final.gds

# Timing views: each corner's Liberty and SPEF in a session of its own, since
# with several corners loaded the fast view takes the slow clock to output.
# The views' constraints have no set_driving_cell, whose slow buffer would
# go into every arc.
HHE_VIEWS = build/hhe/views$(if $(filter-out base,$(HHE_VARIANT)),-$(HHE_VARIANT))
HHE_CORNERS = slow typ fast

.PHONY: views
views: $(HHE_RESULTS)/6_final.odb build/hhe/constraints/hhe_func_views.sdc
	mkdir -p $(HHE_VIEWS)
	for corner in $(HHE_CORNERS); do \
	    $(HHE_FLOW) run RUN_SCRIPT=$(abspath flow/hhe/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner HHE_VIEWS_SDC=$(abspath build/hhe/constraints/hhe_func_views.sdc) \
	        HHE_VIEWS=$(abspath $(HHE_VIEWS)) > /dev/null || exit 1; \
	    test -s $(HHE_VIEWS)/hhe_$$corner.lib || exit 1; \
	done
	cp $(HHE_RESULTS)/6_final.v $(HHE_VIEWS)/hhe.v
	cp $(HHE_RESULTS)/6_final.def $(HHE_RESULTS)/6_final.gds $(HHE_VIEWS)/
	cp constraints/hhe_func.sdc $(HHE_VIEWS)/hhe.sdc
	ls -l $(HHE_VIEWS)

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
	magick $@ -colors 48 PNG8:$@

doc/hhe_routed.png: $(HHE_RESULTS)/6_final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(HHE_PICTURE_LEFS)" PICTURE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(HHE_REPORTS)/picture_routed.log 2>&1
	magick $@ -colors 48 PNG8:$@
