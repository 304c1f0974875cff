# Release 1.3: a memory access that waits through a step is granted in the
# step's done cycle, as a functional ECO on the routed layout of release 1.1.
# The fill of release 1.2 is then laid over it again (fill/fill.mk). The
# RTL, bench, model and case changes stay patches on a copy under build/,
# after those of release 1.1. The root Makefile includes this after
# eco/eco.mk.

GRANT_WORK = build/grant
GRANT_SRC = $(GRANT_WORK)/src
GRANT_PATCHES = $(sort $(wildcard grant/*.patch))
GRANT_DESIGN = $(GRANT_SRC)/design.json
GRANT_RESULTS = $(HHE_WORK)/results/ihp-sg13g2/hhe/grant
GRANT_START = $(ECO_RESULTS)

.PHONY: grant grant-source grant-views

# patched copy
$(GRANT_WORK)/source.inputs: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_SOURCES) $(ECO_PATCHES) $(GRANT_PATCHES) eco/design.py > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(GRANT_DESIGN): $(GRANT_WORK)/source.inputs
	rm -rf $(GRANT_SRC)
	mkdir -p $(GRANT_SRC)
	cp -r --parents $(ECO_SOURCES) $(GRANT_SRC)/
	for patch in $(ECO_PATCHES) $(GRANT_PATCHES); do patch -s -d $(GRANT_SRC) -p1 < $$patch || exit 1; done
	python3 eco/design.py $@ $(GRANT_SRC)
	python3 eco/design.py $(GRANT_SRC)/designs/hhe_pair.json $(GRANT_SRC)

grant-source: $(GRANT_DESIGN)

# the ECO on the routed release 1.1 layout, then its report and GDS
$(GRANT_WORK)/layout.inputs: FORCE
	mkdir -p $(@D)
	sha256sum $(GRANT_START)/6_final.odb $(GRANT_START)/6_final.sdc grant/grant.tcl > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(GRANT_RESULTS)/6_final.def: $(GRANT_WORK)/layout.inputs scripts/gds_dates.py
	rm -rf $(GRANT_RESULTS)
	mkdir -p $(GRANT_RESULTS)
	cp $(GRANT_START)/6_final.odb $(GRANT_RESULTS)/6_0_eco.odb
	cp $(GRANT_START)/6_final.sdc $(GRANT_RESULTS)/6_0_eco.sdc
	cp $(GRANT_START)/6_final.sdc $(GRANT_RESULTS)/5_route.sdc
	$(HHE_FLOW) FLOW_VARIANT=grant run RUN_SCRIPT=$(abspath grant/grant.tcl) RUN_LOG_NAME_STEM=6_0_grant \
	    > $(GRANT_WORK)/grant.log 2>&1 || { tail -20 $(GRANT_WORK)/grant.log; exit 1; }
	grep '^grant:' $(GRANT_WORK)/grant.log
	$(HHE_FLOW) FLOW_VARIANT=grant do-6_final.sdc do-6_report do-gds > $(GRANT_WORK)/final.log 2>&1 \
	    || { tail -20 $(GRANT_WORK)/final.log; exit 1; }
	python3 scripts/gds_dates.py $(GRANT_RESULTS)/6_final.gds
	test -s $(GRANT_RESULTS)/6_final.def -a -s $(GRANT_RESULTS)/6_final.gds

# Release 1.1's layout comes first, from its own stage, unless it is there.
# The netlist of the patched RTL is what sign-off compares the layout with.
grant: $(GRANT_DESIGN) $(GRANT_NETLIST)
	test -s $(GRANT_START)/6_final.odb || $(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory $(GRANT_RESULTS)/6_final.def

grant-views:
	$(MAKE) --no-print-directory views HHE_VARIANT=grant
