# Metal fill (release 1.2) on the routed layout of the last functional ECO
# (release 1.3, grant/grant.mk), as a stage after it. It adds fill shapes
# alone: no cell, signal wire or special wire changes. The root Makefile
# includes this after grant/grant.mk.

FILL_WORK = build/fill
FILL_RESULTS = $(HHE_WORK)/results/ihp-sg13g2/hhe/fill
FILL_START = $(GRANT_RESULTS)
FILL_RULES = fill/rules.json
# Activ has no layer in the router's database: its fill goes into the GDS
# alone, by a script on the layout reader's Python module.
FILL_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: fill fill-views

# As for the flow's stages, a stamp holds the checksum of the inputs, and
# the stage runs again only when that changes.
$(FILL_WORK)/layout.inputs: FORCE
	mkdir -p $(@D)
	sha256sum $(FILL_START)/6_final.odb $(FILL_START)/6_final.sdc fill/fill.tcl $(FILL_RULES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(FILL_RESULTS)/6_final.def: $(FILL_WORK)/layout.inputs scripts/gds_dates.py fill/activ.py flow/hhe/layout.json
	rm -rf $(FILL_RESULTS)
	mkdir -p $(FILL_RESULTS)
	cp $(FILL_START)/6_final.odb $(FILL_RESULTS)/6_0_eco.odb
	cp $(FILL_START)/6_final.sdc $(FILL_RESULTS)/6_0_eco.sdc
	cp $(FILL_START)/6_final.sdc $(FILL_RESULTS)/5_route.sdc
	$(HHE_FLOW) FLOW_VARIANT=fill run RUN_SCRIPT=$(abspath fill/fill.tcl) RUN_LOG_NAME_STEM=6_0_fill \
	    FILL_RULES=$(abspath $(FILL_RULES)) > $(FILL_WORK)/fill.log 2>&1 \
	    || { tail -20 $(FILL_WORK)/fill.log; exit 1; }
	grep '^fill:' $(FILL_WORK)/fill.log
	$(HHE_FLOW) FLOW_VARIANT=fill do-6_final.sdc do-6_report do-gds > $(FILL_WORK)/final.log 2>&1 \
	    || { tail -20 $(FILL_WORK)/final.log; exit 1; }
	$(FILL_PYTHON) fill/activ.py $(FILL_RESULTS)/6_final.gds --out $(FILL_RESULTS)/6_final.activ.gds \
	    --core $$(python3 -c 'import json; print(*json.load(open("flow/hhe/layout.json"))["core"])') \
	    > $(FILL_WORK)/activ.log || { cat $(FILL_WORK)/activ.log; exit 1; }
	cat $(FILL_WORK)/activ.log
	mv $(FILL_RESULTS)/6_final.activ.gds $(FILL_RESULTS)/6_final.gds
	python3 scripts/gds_dates.py $(FILL_RESULTS)/6_final.gds
	test -s $(FILL_RESULTS)/6_final.def -a -s $(FILL_RESULTS)/6_final.gds

# The ECO layout comes first, from its own stage, unless it is there.
fill:
	test -s $(FILL_START)/6_final.odb || $(MAKE) --no-print-directory grant
	$(MAKE) --no-print-directory $(FILL_RESULTS)/6_final.def

# views of the filled layout, from the same target as the earlier releases'
fill-views:
	$(MAKE) --no-print-directory views HHE_VARIANT=fill

# Timing with the fill. The sign-off extraction leaves fill shapes out, so
# this extracts the layout before the fill (the ECO's) and after it
# with the router's extraction, which counts them, scales each to the slow
# and fast corners as the views do, and times both modes at both corners.
# The table sets the worst setup and hold of each against the other.
FILL_TIMING = $(FILL_WORK)/timing
FILL_TIMING_STATES = before after
FILL_TIMING_CORNERS = slow fast
FILL_TIMING_MODES = func shift
fill_timing_odb = $(if $(filter before,$(1)),$(FILL_RESULTS)/6_0_eco.odb,$(FILL_RESULTS)/6_final.odb)
fill_timing_scale = $(if $(filter slow,$(1)),1.11,0.89)

.PHONY: fill-timing

$(FILL_TIMING)/%_nominal.spef: $(FILL_RESULTS)/6_final.def fill/extract.tcl
	mkdir -p $(@D)
	$(HHE_FLOW) FLOW_VARIANT=fill run RUN_SCRIPT=$(abspath fill/extract.tcl) RUN_LOG_NAME_STEM=extract_$* \
	    LOG_DIR=$(abspath $(@D)) FILL_TIMING_ODB=$(call fill_timing_odb,$*) \
	    FILL_TIMING_SPEF=$(abspath $@) > /dev/null \
	    || { tail -20 $(@D)/extract_$*.log; exit 1; }
	grep '^fill-extract:' $(@D)/extract_$*.log

$(foreach state,$(FILL_TIMING_STATES),$(foreach corner,$(FILL_TIMING_CORNERS),\
    $(eval $(FILL_TIMING)/$(state)_$(corner).spef: $(FILL_TIMING)/$(state)_nominal.spef flow/hhe/scale_spef.py ; \
        python3 flow/hhe/scale_spef.py $$< $(call fill_timing_scale,$(corner)) $$@)))

$(foreach state,$(FILL_TIMING_STATES),$(foreach corner,$(FILL_TIMING_CORNERS),$(foreach mode,$(FILL_TIMING_MODES),\
    $(eval $(FILL_TIMING)/$(state)_$(corner)_$(mode).log: $(FILL_TIMING)/$(state)_$(corner).spef constraints/hhe_$(mode).sdc fill/timing.tcl ; \
        FILL_TIMING_LIBERTY="$$(LIBERTY_$(corner))" FILL_TIMING_NETLIST=$(FILL_RESULTS)/6_final.v \
        FILL_TIMING_SPEF=$$< FILL_TIMING_SDC=constraints/hhe_$(mode).sdc \
        FILL_TIMING_LABEL="$(state) $(corner) $(mode)" \
        $$(STA) -no_splash -threads $$(CHECKS_THREADS) -exit fill/timing.tcl > $$@.new 2>&1 \
            || { tail -20 $$@.new; exit 1; } ; \
        mv $$@.new $$@))))

FILL_TIMING_LOGS = $(foreach state,$(FILL_TIMING_STATES),$(foreach corner,$(FILL_TIMING_CORNERS),\
    $(foreach mode,$(FILL_TIMING_MODES),$(FILL_TIMING)/$(state)_$(corner)_$(mode).log)))

fill-timing: $(FILL_TIMING_LOGS) fill/timing_table.py
	python3 fill/timing_table.py $(FILL_TIMING_LOGS) | tee $(FILL_TIMING)/table.rst

# Density of each fill layer over the die and in its sparsest window, on the
# filled engine and on the north stack, as figures for the record; the
# sign-off command's density check judges them.
.PHONY: fill-density
fill-density:
	mkdir -p $(FILL_WORK)
	$(FILL_PYTHON) scripts/density_windows.py $(FILL_RESULTS)/6_final.gds > $(FILL_WORK)/density.txt
	seam=$$(awk '$$2 == "north_seam" {print $$3}' $(NORTH_OBJECTS)/layout.tcl); \
	$(FILL_PYTHON) scripts/density_windows.py $(NORTH_GDS) --across-y $$seam > $(FILL_WORK)/density_north.txt
	cat $(FILL_WORK)/density.txt $(FILL_WORK)/density_north.txt

# The filled DEF against the ECO's, line for line outside its FILLS
# section. It stands in for the sign-off command's count of rerouted nets,
# which counts the fill as one (signoff/pending).
.PHONY: fill-unchanged
fill-unchanged:
	python3 fill/unchanged.py $(FILL_START)/6_final.def $(FILL_RESULTS)/6_final.def
