# Hand-off of hhe to the chip: one folder with the layout, its views, both
# netlists, the constraints of each mode, the pin order and a manifest.
# The root Makefile includes this after the layout flow and the checks.

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_VIEWS = $(HHE_VIEWS)
HANDOFF_MODES = func shift

HANDOFF_COPIES = hhe.lef hhe.v $(foreach corner,$(HHE_CORNERS),hhe_$(corner).lib hhe_$(corner).spef)
HANDOFF_FILES = hhe.gds $(HANDOFF_COPIES) hhe_pg.v $(foreach mode,$(HANDOFF_MODES),hhe_$(mode).sdc) hhe_pins.csv

# the run behind each file, for the manifest
# the layout's own target: the release 1.0 flow, the ECO of 1.1 or the fill of 1.2
HANDOFF_LAYOUT_TARGET = $(or $(filter eco fill,$(HHE_VARIANT)),final)
HANDOFF_LAYOUT_RUN = make $(HANDOFF_LAYOUT_TARGET)
HANDOFF_RUNS = 'hhe.gds=$(HANDOFF_LAYOUT_RUN), stage gds' \
    'hhe.v=$(HANDOFF_LAYOUT_RUN), stage 6_report' \
    'hhe.lef=make views HHE_VARIANT=$(HHE_VARIANT), typ session' \
    $(foreach corner,$(HHE_CORNERS),'hhe_$(corner).lib=make views HHE_VARIANT=$(HHE_VARIANT), $(corner) session' \
        'hhe_$(corner).spef=make views HHE_VARIANT=$(HHE_VARIANT), $(corner) session') \
    'hhe_pg.v=make handoff, flow/hhe/power_netlist.tcl' \
    $(foreach mode,$(HANDOFF_MODES),'hhe_$(mode).sdc=make handoff, flow/hhe/handoff_sdc.tcl') \
    'hhe_pins.csv=make handoff, scripts/pin_order.py'

.PHONY: handoff handoff-check

# The checks read a released folder through HHE_VIEWS, and such a run must
# never start the flow, so the hand-off is only made from the flow's views.
ifeq ($(origin HHE_VIEWS),file)

# On a clean checkout the flow's own targets make the layout and the views
# first, and a layout newer than the views brings new views. The flow's
# files get no rules here, so that no check that reads them starts the flow.
handoff:
	test -s $(HHE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory $(HANDOFF_LAYOUT_TARGET)
	test $(HANDOFF_VIEWS)/6_final.gds -nt $(HHE_RESULTS)/6_final.odb || $(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# views and netlist as the flow wrote them
$(HANDOFF_DIR)/hhe.gds: $(HANDOFF_VIEWS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(HANDOFF_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# netlist with supply pins, from the routed database in the router
$(HANDOFF_DIR)/hhe_pg.v: $(HHE_RESULTS)/6_final.odb $(HANDOFF_VIEWS)/6_final.gds flow/hhe/power_netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	rm -f $@
	$(HHE_FLOW) run RUN_SCRIPT=$(abspath flow/hhe/power_netlist.tcl) RUN_LOG_NAME_STEM=power_netlist \
	    LOG_DIR=$(abspath $(HANDOFF_LOGS)) HANDOFF_NETLIST=$(abspath $@) > /dev/null
	test -s $@

# Each mode's constraints with the reference registers that the sign-off
# helper picks on the routed block, at every corner of the released SPEF.
# The copy is then read on its own against the released netlist.
HANDOFF_SDC_READ = HANDOFF_LIBERTY="$(LIBERTY_typ)" HANDOFF_NETLIST=$(HANDOFF_DIR)/hhe.v \
    $(STA) -no_splash -threads $(CHECKS_THREADS) -exit flow/hhe/handoff_sdc_read.tcl

$(HANDOFF_DIR)/hhe_%.sdc: constraints/hhe_%.sdc $(HHE_RESULTS)/6_final.odb flow/hhe/handoff_sdc.tcl \
                          flow/hhe/handoff_sdc_read.tcl $(HANDOFF_DIR)/hhe.v \
                          $(foreach corner,$(HHE_CORNERS),$(HANDOFF_DIR)/hhe_$(corner).spef)
	mkdir -p $(HANDOFF_LOGS)
	rm -f $@
	$(HHE_FLOW) run RUN_SCRIPT=$(abspath flow/hhe/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* \
	    LOG_DIR=$(abspath $(HANDOFF_LOGS)) CORNERS="$(HHE_CORNERS)" HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_DIR)) \
	    HANDOFF_SDC_SOURCE=$(abspath $<) HANDOFF_SDC=$(abspath $@).new > /dev/null
	! grep -n '/signoff/\|mean_arrival\|mean_clock_arrival' $@.new
	HANDOFF_SDC=$@.new $(HANDOFF_SDC_READ) > $(HANDOFF_LOGS)/sdc_$*_read.log 2>&1 \
	    || { grep -v '^Warning' $(HANDOFF_LOGS)/sdc_$*_read.log | tail -5; rm -f $@.new; false; }
	mv $@.new $@
	grep '^#   ' $@

# every pin shape with its edge and offset, from the released LEF
$(HANDOFF_DIR)/hhe_pins.csv: $(HANDOFF_DIR)/hhe.lef scripts/pin_order.py
	python3 scripts/pin_order.py $< --out $@

$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --gds hhe.gds --macro $(SRAM_NAMES) \
	    --made-by $(HANDOFF_RUNS)

# Our own checks on the released files, read as they are. Both run, and
# either failing fails.
handoff-check:
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || { echo "no hand-off in $(HANDOFF_DIR): run make handoff"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory check-liberty HHE_VIEWS=$(HANDOFF_DIR) CHECKS_WORK=$(HANDOFF_LOGS)/checks || status=1; \
	$(MAKE) --no-print-directory check-pins HHE_VIEWS=$(HANDOFF_DIR) CHECKS_WORK=$(HANDOFF_LOGS)/checks || status=1; \
	exit $$status

else
handoff handoff-check:
	@echo "the hand-off is made from the flow's own views: leave HHE_VIEWS unset"
	@exit 1
endif
