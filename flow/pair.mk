# Layout of hhe_pair from the engine's hand-off views, in the variants r0
# (both copies at R0) and mx (both mirrored about the x axis). The root
# Makefile includes this after tools/tools.mk and flow/flow.mk.

PAIR_VARIANTS = $(or $(VARIANT),r0 mx)
PAIR_VARIANT ?= r0
PAIR_THREADS = 4
PAIR_WORK ?= $(abspath build/hhe_pair/flow)
PAIR_RESULTS = $(PAIR_WORK)/results/ihp-sg13g2/hhe_pair/$(PAIR_VARIANT)
PAIR_OBJECTS = $(PAIR_WORK)/objects/ihp-sg13g2/hhe_pair/$(PAIR_VARIANT)

# the engine's hand-off views, where its own flow writes them
PAIR_ENGINE_VIEWS ?= $(abspath $(or $(HHE_VIEWS),build/hhe/views))

# margins around the two engines, in whole sites and rows
PAIR_MARGIN_X = 15.84
PAIR_MARGIN_Y = 15.12

# As for the engine, the netlist and the SDC enter the flow as its synthesis
# results, and -o keeps the flow from making them again.
PAIR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/hhe_pair/config.mk) WORK_HOME=$(PAIR_WORK) \
    FLOW_VARIANT=$(PAIR_VARIANT) PAIR_ENGINE_VIEWS=$(PAIR_ENGINE_VIEWS) PAIR_LAYOUT=$(PAIR_OBJECTS) \
    NUM_CORES=$(PAIR_THREADS) $(FLOW_TOOLS) \
    -o $(PAIR_RESULTS)/1_2_yosys.v -o $(PAIR_RESULTS)/1_2_yosys.sdc

.PHONY: pair-final pair-variant pair-pictures
pair-final:
	for variant in $(PAIR_VARIANTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pair-variant PAIR_VARIANT=$$variant || exit 1; \
	done

pair-pictures: $(foreach variant,$(PAIR_VARIANTS),doc/hhe_pair_$(variant).png)

# outline, macro places and pins of one variant
$(PAIR_OBJECTS)/layout.mk $(PAIR_OBJECTS)/layout.tcl &: $(PAIR_ENGINE_VIEWS)/hhe.lef scripts/pair_floorplan.py flow/pair.mk
	mkdir -p $(PAIR_OBJECTS)
	python3 scripts/pair_floorplan.py --lef $< --variant $(PAIR_VARIANT) \
	    --margin-x $(PAIR_MARGIN_X) --margin-y $(PAIR_MARGIN_Y) \
	    --make $(PAIR_OBJECTS)/layout.mk --tcl $(PAIR_OBJECTS)/layout.tcl

# New views of the engine or new constraints start the flow again from its
# first database. As in the engine's flow, what counts is the content of the
# inputs, kept as checksums beside each copy, not their dates.
define pair_copy
	mkdir -p $(@D)
	sha256sum $^ > $@.inputs.new
	{ test -s $@ && cmp -s $@.inputs.new $@.inputs; } || { cp $< $@ && mv $@.inputs.new $@.inputs && rm -f $(PAIR_RESULTS)/1_synth.odb; }
	rm -f $@.inputs.new
	touch $@
endef

$(PAIR_RESULTS)/1_2_yosys.v: $(PAIR_NETLIST) $(addprefix $(PAIR_ENGINE_VIEWS)/,hhe.lef hhe_slow.lib hhe_fast.lib)
	$(pair_copy)

$(PAIR_RESULTS)/1_2_yosys.sdc: constraints/hhe_pair_func.sdc constraints/hhe_pair_ports.tcl constraints/hhe_arrival.tcl
	$(pair_copy)

# The pair's port budgets count from the engine's mean clock arrival, which
# its whole sign-off run reports. They are refreshed after each such run,
# with ENGINE_RUN set to the title of its run record.
ENGINE_REPORT ?= build/signoff/hhe/report.json

.PHONY: pair-arrival
pair-arrival:
	test -n "$(ENGINE_RUN)" || { echo "ENGINE_RUN must name the engine's sign-off run"; exit 1; }
	python3 scripts/engine_arrival.py $(ENGINE_REPORT) --source "$(ENGINE_RUN)" --out constraints/hhe_arrival.tcl \
	    --ports signoff/hhe_pair_ports.toml

# A changed hook or setting removes the database of its stage, so that the
# flow runs that stage again and every stage after it.
define pair_stage_inputs
$(PAIR_RESULTS)/$(1).inputs: $(2)
	mkdir -p $$(@D)
	sha256sum $(2) > $$@.new
	cmp -s $$@.new $$@ || { mv $$@.new $$@ && rm -f $(PAIR_RESULTS)/$(1).odb; }
	rm -f $$@.new
	touch $$@
PAIR_STAGE_INPUTS += $(PAIR_RESULTS)/$(1).inputs
endef
$(eval $(call pair_stage_inputs,2_1_floorplan,flow/hhe_pair/config.mk $(PAIR_OBJECTS)/layout.mk \
    $(PAIR_OBJECTS)/layout.tcl flow/hhe/tracks.tcl flow/hhe_pair/fastroute.tcl flow/hhe_pair/floorplan.tcl))
$(eval $(call pair_stage_inputs,2_2_floorplan_macro,flow/hhe_pair/macros.tcl))
$(eval $(call pair_stage_inputs,2_3_floorplan_tapcell,flow/hhe_pair/tapcell.tcl flow/hhe_pair/clocks.tcl))
$(eval $(call pair_stage_inputs,2_4_floorplan_pdn,flow/hhe_pair/pdn.tcl))
$(eval $(call pair_stage_inputs,4_1_cts,flow/hhe_pair/cts.tcl))
$(eval $(call pair_stage_inputs,5_1_grt,flow/hhe_pair/antenna.tcl))
$(eval $(call pair_stage_inputs,5_2_route,flow/hhe_pair/seam.tcl))
$(eval $(call pair_stage_inputs,6_1_fill,flow/hhe_pair/ports.tcl))

PAIR_FLOW_INPUTS = $(PAIR_RESULTS)/1_2_yosys.v $(PAIR_RESULTS)/1_2_yosys.sdc

pair-variant: $(PAIR_FLOW_INPUTS) $(PAIR_STAGE_INPUTS)
	$(PAIR_FLOW) finish
	python3 scripts/pair_sources.py --def $(PAIR_RESULTS)/6_final.def --out $(PAIR_RESULTS)/power_sources.toml

# picture of a routed variant
PAIR_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PAIR_ENGINE_VIEWS)/hhe.lef

doc/hhe_pair_%.png: $(PAIR_WORK)/results/ihp-sg13g2/hhe_pair/%/6_final.def scripts/pair_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(PAIR_PICTURE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/pair_picture.tcl \
	    > $(PAIR_WORK)/picture_$*.log 2>&1

# Static drop of the TopMetal2 grid with both engines at PAIR_ENGINE_W each,
# fed at the points of power_sources.toml. The engines' power is an estimate
# until the engine has a power figure of its own.
PAIR_ENGINE_W ?= 0.12
PAIR_IR_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(or $(wildcard $(PAIR_ENGINE_VIEWS)/hhe_typ.lib),$(PAIR_ENGINE_VIEWS)/hhe_slow.lib)

.PHONY: pair-ir
pair-ir:
	for variant in $(PAIR_VARIANTS); do \
	    results=$(PAIR_WORK)/results/ihp-sg13g2/hhe_pair/$$variant; \
	    mkdir -p $$results/ir; \
	    IR_DEF=$$results/6_final.def IR_LEFS="$(PAIR_PICTURE_LEFS)" IR_LIBS="$(PAIR_IR_LIBS)" \
	    IR_SDC=constraints/hhe_pair_func.sdc IR_ENGINE_W=$(PAIR_ENGINE_W) IR_OUT=$$results/ir \
	    openroad -no_splash -exit scripts/pair_ir.tcl > $$results/ir/ir.log 2>&1 || exit 1; \
	    echo "$$variant:"; grep -E '^(Net|Worstcase IR drop|Percentage drop)' $$results/ir/ir.log; \
	done
