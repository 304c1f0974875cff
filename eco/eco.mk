# Release 1.1: STEP_CYCLES_MAX, added as a functional ECO on the routed
# layout of release 1.0. The RTL, bench, model and case changes stay patches
# on a copy under build/, so that the release 1.0 sources still build the
# release 1.0 layout. The root Makefile includes this after the layout flow.

ECO_WORK = build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell git ls-files design.json designs/hhe_pair.json rtl tb model tests)
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_RESULTS = $(HHE_WORK)/results/ihp-sg13g2/hhe/eco
ECO_START = $(HHE_WORK)/results/ihp-sg13g2/hhe/base
ECO_REGISTERS = u_config\.(step_cycles_max|answer_cycles_max)

.PHONY: eco eco-source eco-views FORCE

# patched copy
# As for the flow's stages, a stamp holds the checksum of the inputs, and
# the copy is made again only when that changes.
$(ECO_WORK)/source.inputs: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_SOURCES) $(ECO_PATCHES) eco/design.py > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_DESIGN): $(ECO_WORK)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $@ $(ECO_SRC)
	python3 eco/design.py $(ECO_SRC)/designs/hhe_pair.json $(ECO_SRC)

eco-source: $(ECO_DESIGN)

# gates of the new registers' cones, from the patched RTL's netlist
$(ECO_WORK)/cone.tcl: $(ECO_NETLIST) eco/cone.py checks/netlist.py
	python3 eco/cone.py $< --registers '$(ECO_REGISTERS)' --tcl $@

# the ECO on the routed release 1.0 layout, then its report and GDS
$(ECO_WORK)/layout.inputs: $(ECO_WORK)/cone.tcl FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc eco/eco.tcl $(ECO_WORK)/cone.tcl > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_RESULTS)/6_final.def: $(ECO_WORK)/layout.inputs
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_0_release.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(HHE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_CONE_TCL=$(abspath $(ECO_WORK)/cone.tcl) > $(ECO_WORK)/eco.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/eco.log; exit 1; }
	grep '^eco:' $(ECO_WORK)/eco.log | grep -v ' on \| joins '
	$(HHE_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > $(ECO_WORK)/final.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds
	test -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.gds

# The release 1.0 layout comes first, from its own flow, unless it is there.
# Its path is written out, since HHE_VARIANT=eco moves the flow's own.
eco: $(ECO_DESIGN)
	test -s $(ECO_START)/6_final.odb || $(MAKE) --no-print-directory final HHE_VARIANT=base
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

# views of the ECO layout, from the same target as release 1.0's
eco-views:
	$(MAKE) --no-print-directory views HHE_VARIANT=eco
