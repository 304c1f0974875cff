# Layout of hhe_north, two engines stacked north edge to north edge, from
# the engine's hand-off views, and its DRC and LVS. The root Makefile
# includes this after tools/tools.mk and flow/flow.mk.

NORTH_THREADS = 4
NORTH_WORK ?= $(abspath build/hhe_north/flow)
NORTH_RESULTS = $(NORTH_WORK)/results/ihp-sg13g2/hhe_north/base
NORTH_OBJECTS = $(NORTH_WORK)/objects/ihp-sg13g2/hhe_north/base
NORTH_NETLIST = build/hhe_north/synth/hhe_north.v
NORTH_RTL := $(call design_files,designs/hhe_north.json)

# The engine's hand-off views, and the sign-off run that passed DRC and LVS
# on their GDS. Another engine's go here as well.
NORTH_ENGINE_VIEWS ?= $(abspath build/hhe/views)
NORTH_ENGINE_REPORT ?= build/signoff/hhe/report.json

# margins around the stack, in whole sites and rows, as in the pair
NORTH_MARGIN_X = 15.84
NORTH_MARGIN_Y = 15.12

include tools/north.mk

NORTH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/hhe_north/config.mk) WORK_HOME=$(NORTH_WORK) \
    NORTH_ENGINE_VIEWS=$(NORTH_ENGINE_VIEWS) NORTH_LAYOUT=$(NORTH_OBJECTS) \
    NUM_CORES=$(NORTH_THREADS) $(FLOW_TOOLS) \
    -o $(NORTH_RESULTS)/1_2_yosys.v -o $(NORTH_RESULTS)/1_2_yosys.sdc

.PHONY: north north-signoff

# outline, macro places and pins
$(NORTH_OBJECTS)/layout.mk $(NORTH_OBJECTS)/layout.tcl &: $(NORTH_ENGINE_VIEWS)/hhe.lef flow/hhe_north/floorplan.py \
        scripts/pair_floorplan.py flow/north.mk
	mkdir -p $(NORTH_OBJECTS)
	python3 flow/hhe_north/floorplan.py --lef $< --margin-x $(NORTH_MARGIN_X) --margin-y $(NORTH_MARGIN_Y) \
	    --make $(NORTH_OBJECTS)/layout.mk --tcl $(NORTH_OBJECTS)/layout.tcl

# New engine views start the flow again from its first database. As in the
# pair, what counts is the content of the inputs, not their dates.
define north_copy
	mkdir -p $(@D)
	sha256sum $^ > $@.inputs.new
	{ test -s $@ && cmp -s $@.inputs.new $@.inputs; } || { cp $< $@ && mv $@.inputs.new $@.inputs && rm -f $(NORTH_RESULTS)/1_synth.odb; }
	rm -f $@.inputs.new
	touch $@
endef

$(NORTH_RESULTS)/1_2_yosys.v: $(NORTH_NETLIST) $(addprefix $(NORTH_ENGINE_VIEWS)/,hhe.lef 6_final.gds hhe_slow.lib hhe_fast.lib)
	$(north_copy)

$(NORTH_RESULTS)/1_2_yosys.sdc: flow/hhe_north/north.sdc
	$(north_copy)

# A changed hook or setting removes the database of its stage, so that the
# flow runs that stage again and every stage after it.
define north_stage_inputs
$(NORTH_RESULTS)/$(1).inputs: $(2)
	mkdir -p $$(@D)
	sha256sum $(2) > $$@.new
	cmp -s $$@.new $$@ || { mv $$@.new $$@ && rm -f $(NORTH_RESULTS)/$(1).odb; }
	rm -f $$@.new
	touch $$@
NORTH_STAGE_INPUTS += $(NORTH_RESULTS)/$(1).inputs
endef
$(eval $(call north_stage_inputs,2_1_floorplan,flow/hhe_north/config.mk $(NORTH_OBJECTS)/layout.mk \
    $(NORTH_OBJECTS)/layout.tcl flow/hhe/tracks.tcl flow/hhe_pair/fastroute.tcl flow/hhe_north/floorplan.tcl))
$(eval $(call north_stage_inputs,2_2_floorplan_macro,flow/hhe_north/macros.tcl))
$(eval $(call north_stage_inputs,2_3_floorplan_tapcell,flow/hhe_pair/tapcell.tcl))
$(eval $(call north_stage_inputs,2_4_floorplan_pdn,flow/hhe_north/pdn.tcl))
$(eval $(call north_stage_inputs,6_1_fill,flow/hhe_pair/ports.tcl))

north: $(NORTH_RESULTS)/1_2_yosys.v $(NORTH_RESULTS)/1_2_yosys.sdc $(NORTH_STAGE_INPUTS)
	$(NORTH_FLOW) finish

# DRC and LVS across the seam. Each run empties its folder, so a run of
# another engine's views takes its own NORTH_SIGNOFF_OUT.
NORTH_SIGNOFF_OUT ?= build/signoff-north
NORTH_SIGNOFF_THREADS = 8

north-signoff: north
	$(SIGNOFF) run signoff/hhe_north.toml -j $(NORTH_SIGNOFF_THREADS) -D views=$(NORTH_ENGINE_VIEWS) -D engine_report=$(NORTH_ENGINE_REPORT) \
	    --only drc,lvs --out $(NORTH_SIGNOFF_OUT)

# The sign-off decks see an engine that passed its own run as a black box,
# and keep only its shapes within 3 um of the other engine or on the top's
# own metal. The band check runs the kit's main deck flat over both edges,
# 20 um each side of the seam, and again with the upper copy left out.
# Markers on the band's cut lines come from the cut, and any marker inside
# the band fails the check.
NORTH_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
NORTH_GDS = $(NORTH_RESULTS)/6_final.gds
NORTH_BAND = 20
NORTH_SEAM_DIR = $(abspath build/hhe_north/seam)
NORTH_DENSITY_DIR = $(abspath build/hhe_north/density)

.PHONY: north-seam north-density

north-seam: $(NORTH_OBJECTS)/layout.tcl
	mkdir -p $(NORTH_SEAM_DIR)
	seam=$$(awk '$$2 == "north_seam" {print $$3}' $(NORTH_OBJECTS)/layout.tcl); \
	python3 flow/hhe_north/seam_band.py --gds $(NORTH_GDS) --seam $$seam --half $(NORTH_BAND) \
	    --out $(NORTH_SEAM_DIR)/stack.gds && \
	python3 flow/hhe_north/seam_band.py --gds $(NORTH_GDS) --seam $$seam --half $(NORTH_BAND) --lower-only \
	    --out $(NORTH_SEAM_DIR)/lower.gds || exit 1; \
	for band in stack lower; do \
	    rm -rf $(NORTH_SEAM_DIR)/drc_$$band; \
	    python3 $(NORTH_DECKS)/run_drc.py --path=$(NORTH_SEAM_DIR)/$$band.gds --topcell=seam \
	        --run_dir=$(NORTH_SEAM_DIR)/drc_$$band --run_mode=flat --disable_extra_rules --no_density \
	        --mp=2 --density_thr=2 > $(NORTH_SEAM_DIR)/drc_$$band.log 2>&1 & \
	done; wait; \
	python3 flow/hhe_north/markers.py --seam $$seam --half $(NORTH_BAND) \
	    $(NORTH_SEAM_DIR)/drc_stack/*_full.lyrdb $(NORTH_SEAM_DIR)/drc_lower/*_full.lyrdb

# The kit's density rules on the stack and on one engine alone. The engine
# has no fill, so both break the minimum coverage, and what the seam adds
# shows as the difference between the two.
north-density:
	mkdir -p $(NORTH_DENSITY_DIR)
	for run in "stack $(NORTH_GDS) hhe_north" "engine $(NORTH_ENGINE_VIEWS)/6_final.gds hhe"; do \
	    set -- $$run; rm -rf $(NORTH_DENSITY_DIR)/$$1; \
	    python3 $(NORTH_DECKS)/run_drc.py --path=$$2 --topcell=$$3 --run_dir=$(NORTH_DENSITY_DIR)/$$1 \
	        --density_only --density_thr=2 > $(NORTH_DENSITY_DIR)/$$1.log 2>&1 & \
	done; wait; \
	python3 flow/hhe_north/markers.py $(NORTH_DENSITY_DIR)/stack/*.lyrdb $(NORTH_DENSITY_DIR)/engine/*.lyrdb
