# kaposvar-hhe build and checks; build/ holds every result

SHELL := /bin/bash
.DEFAULT_GOAL := help

# The netlist takes the RTL's own GATE_PIPES, which is what sign-off compares
# it with; give GATE_PIPES only for a trial build.
GATE_PIPES ?=

design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
HHE_RTL := $(call design_files,design.json)
PAIR_RTL := $(if $(wildcard designs/hhe_pair.json),$(call design_files,designs/hhe_pair.json))

HHE_SYNTH_DIR = build/hhe/synth
HHE_NETLIST = $(HHE_SYNTH_DIR)/hhe.v
HHE_UNITS_REPORT = build/hhe/synth-units/units.txt
PAIR_NETLIST = build/hhe_pair/synth/hhe_pair.v

# release 1.1: the patched copy of the RTL and its netlist (eco/eco.mk)
ECO_DESIGN = build/eco/src/design.json
ECO_NETLIST = build/eco/synth/hhe.v

# release 1.3: the same for the memory grant (grant/grant.mk)
GRANT_DESIGN = build/grant/src/design.json
GRANT_NETLIST = build/grant/synth/hhe.v

# The layout flow through placement defines the targets floorplan, place and
# check-floorplan. Its last database holds the stitched scan chains.
HHE_PLACED_ODB ?= build/hhe/flow/results/ihp-sg13g2/hhe/base/3_place.odb
HHE_PLACED_DEF = $(HHE_PLACED_ODB:.odb=.def)
HHE_PLACED_NETLIST = $(HHE_PLACED_ODB:.odb=.netlist.v)

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place check-floorplan:
	@echo "the layout flow (flow/flow.mk) is not in this checkout"
	@exit 1
endif

# the pair's layout flow
include flow/pair.mk

# two engines stacked at their north edges, for DRC and LVS across that seam
include flow/north.mk

# the functional ECO of release 1.1
include eco/eco.mk

# the functional ECO of release 1.3
include grant/grant.mk

# the metal fill of release 1.2
include fill/fill.mk

# the project's own checks, for what sign-off does not judge
include checks/checks.mk
include flow/handoff.mk

help:
	@echo "targets: bench synth synth-pair synth-units place equiv early ci signoff views-sdc"

# testbench on the RTL
bench:
	scripts/bench.sh

# synthesis
synth: $(HHE_NETLIST)

synth-units: $(HHE_UNITS_REPORT)

synth-pair: $(PAIR_NETLIST)

# both pipeline counts, for the size decision
synth-pipes2 synth-pipes3: synth-pipes%:
	$(MAKE) --no-print-directory build/hhe/synth-pipes$*/hhe.v GATE_PIPES=$* HHE_SYNTH_DIR=build/hhe/synth-pipes$*

# equivalence of the last placed netlist with the RTL
equiv: equiv-placed

# Constraints for timing views: the port drivers name the slow library's
# buffer, which the views must not carry into their arcs.
VIEWS_SDC = build/hhe/constraints/hhe_func_views.sdc build/hhe/constraints/hhe_shift_views.sdc

views-sdc: $(VIEWS_SDC)

build/hhe/constraints/%_views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

# reference model tests
model:
	/usr/bin/python3 -m pytest -q tests/test_model.py

# sign-off
SIGNOFF ?= signoff

front:
	$(SIGNOFF) run signoff/hhe.toml --only lock,design,bench,coverage --out build/signoff/hhe.ci

mutants:
	$(SIGNOFF) run signoff/hhe.toml --only mutants --out build/signoff/hhe.mutants

# the same on release 1.1's patched copy
front-eco: eco-source
	$(SIGNOFF) run signoff/hhe_eco.toml --only lock,design,bench,coverage --out build/signoff/hhe_eco.ci

mutants-eco: eco-source
	$(SIGNOFF) run signoff/hhe_eco.toml --only mutants --out build/signoff/hhe_eco.mutants

# and on release 1.3's, which the filled engine's configuration reads
front-grant: grant-source
	$(SIGNOFF) run signoff/hhe_fill.toml --only lock,design,bench,coverage --out build/signoff/hhe_fill.ci

mutants-grant: grant-source
	$(SIGNOFF) run signoff/hhe_fill.toml --only mutants --out build/signoff/hhe_fill.mutants

early: early-hhe early-pair

early-hhe: $(HHE_PLACED_DEF)
	$(SIGNOFF) run signoff/hhe.toml --early $(HHE_PLACED_DEF) --out build/signoff/hhe.early

early-pair: $(PAIR_NETLIST)
	$(SIGNOFF) run signoff/hhe_pair.toml -D variant=r0 --early $(PAIR_NETLIST) --out build/signoff/hhe_pair-r0.early
	$(SIGNOFF) run signoff/hhe_pair.toml -D variant=mx --early $(PAIR_NETLIST) --out build/signoff/hhe_pair-mx.early

placement-check:
	$(MAKE) --no-print-directory check-floorplan

# Every level from a clean build, then the whole sign-off one level at a
# time, the engine first since the pair reads its report, then our own
# checks and the hand-off. Every step runs, and the target fails at the end
# if any did.
# Release 1.2: the release 1.0 layout and the ECO of release 1.1, each
# byte for byte, then the fill, the timing with the fill, the pair and the
# north stack on the filled engine's views, the sign-off command, our own
# checks and the hand-off of the filled engine. Every level has an open
# tool row (signoff/pending), so none can pass the release bars, and all
# run plain; their verdict is then OPEN, which the last line accepts only
# where nothing but pending rows failed. SIGNOFF_BAR=--record writes the
# figures that each run's record check compares. The levels run one at a
# time: with the engine's fill, the kit's extra DRC rules, which the pair and
# the stack run as designs of few cells, take over 5 GB a part, and three
# levels side by side ran out of memory in the release run 1.2. Each level
# then runs on 3 cores, which bounds the deck parts that run at once. With
# the filled engine's run OPEN, the pair and the stack read the engines flat
# in their decks, which takes longest, so they come last, after our own
# checks and the hand-off.
SIGNOFF_BAR ?=
SIGNOFF_LEVEL_THREADS = 3
ECO_VIEWS = build/hhe/views-eco
FILL_VIEWS = build/hhe/views-fill
FILL_REPORT = build/signoff/hhe_fill/report.json
lef_is_release_1.0 = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/release-1.0-lef.sha256)"

signoff:
	$(MAKE) synth synth-pair
	$(MAKE) final
	@mkdir -p build/signoff
	@: > build/signoff/steps.txt
	@if sha256sum --quiet -c eco/release-1.0.sha256; then echo "release 1.0 layout: rebuilt byte for byte"; \
	 else echo "release 1.0 layout: exit 1, the DEF differs from release 1.0"; fi >> build/signoff/steps.txt
	$(MAKE) eco eco-views
	@if sha256sum --quiet -c fill/release-1.1.sha256; then echo "release 1.1 layout: rebuilt byte for byte"; \
	 else echo "release 1.1 layout: exit 1, the DEF differs from release 1.1"; fi >> build/signoff/steps.txt
	@if $(call lef_is_release_1.0,$(ECO_VIEWS)/hhe.lef); then echo "release 1.1 LEF: release 1.0's byte for byte"; \
	 else echo "release 1.1 LEF: exit 1, the LEF differs from release 1.0's"; fi >> build/signoff/steps.txt
	$(MAKE) grant
	$(MAKE) fill fill-views
	@if $(call lef_is_release_1.0,$(FILL_VIEWS)/hhe.lef); then echo "release 1.3 LEF: release 1.0's byte for byte"; \
	 else echo "release 1.3 LEF: exit 1, the LEF differs from release 1.0's"; fi >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory fill-unchanged > build/signoff/fill-unchanged.log 2>&1; \
	    echo "fill-unchanged: exit $$? ($$(tail -n 1 build/signoff/fill-unchanged.log))" >> build/signoff/steps.txt
	$(MAKE) pair-final HHE_VARIANT=fill
	$(MAKE) north NORTH_ENGINE_VIEWS=$(abspath $(FILL_VIEWS))
	$(SIGNOFF) run signoff/hhe_fill.toml $(SIGNOFF_BAR) --out build/signoff/hhe_fill | tee build/signoff/hhe_fill.log
	@echo "hhe_fill: $$(tail -n 1 build/signoff/hhe_fill.log)" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory pair-arrival-check ENGINE_REPORT=$(FILL_REPORT) >> build/signoff/steps.txt 2>&1
	@$(MAKE) --no-print-directory fill-density > build/signoff/fill-density.log 2>&1; \
	    echo "fill-density: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory fill-timing > build/signoff/fill-timing.log 2>&1; \
	    echo "fill-timing: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory north-seam NORTH_ENGINE_VIEWS=$(abspath $(FILL_VIEWS)) > build/signoff/north-seam.log 2>&1; \
	    echo "north-seam: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory own-checks HHE_VARIANT=fill > build/signoff/own-checks.log 2>&1; \
	    echo "own-checks: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory handoff HHE_VARIANT=fill > build/signoff/handoff.log 2>&1; \
	    echo "handoff: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory handoff-check HHE_VARIANT=fill > build/signoff/handoff-check.log 2>&1; \
	    echo "handoff-check: exit $$?" >> build/signoff/steps.txt
	@pair="-D design=$(GRANT_SRC)/designs/hhe_pair.json -D engine_views=$(FILL_VIEWS) -D engine_report=$(FILL_REPORT)"; \
	for variant in r0 mx; do \
	    $(SIGNOFF) run signoff/hhe_pair.toml -D variant=$$variant $$pair $(SIGNOFF_BAR) -j $(SIGNOFF_LEVEL_THREADS) \
	        --out build/signoff/hhe_pair-$$variant | tee build/signoff/hhe_pair-$$variant.log; \
	    echo "hhe_pair-$$variant: $$(tail -n 1 build/signoff/hhe_pair-$$variant.log)" >> build/signoff/steps.txt; \
	done
	@$(MAKE) --no-print-directory north-signoff NORTH_ENGINE_VIEWS=$(abspath $(FILL_VIEWS)) NORTH_ENGINE_REPORT=$(FILL_REPORT) \
	    NORTH_SIGNOFF_OUT=build/signoff/hhe_north NORTH_SIGNOFF_THREADS=$(SIGNOFF_LEVEL_THREADS) | tee build/signoff/hhe_north.log; \
	    echo "hhe_north: $$(tail -n 1 build/signoff/hhe_north.log)" >> build/signoff/steps.txt
	@cat build/signoff/steps.txt
	@grep -Eq '^hhe_fill: SIGNOFF (PASS|OPEN)' build/signoff/steps.txt && \
	 grep -Eq '^hhe_pair-r0: SIGNOFF (PASS|OPEN)' build/signoff/steps.txt && \
	 grep -Eq '^hhe_pair-mx: SIGNOFF (PASS|OPEN)' build/signoff/steps.txt && \
	 grep -Eq '^hhe_north: SIGNOFF (PASS|PARTIAL)' build/signoff/steps.txt && \
	 ! grep -q 'exit [1-9]' build/signoff/steps.txt

# The pair's constraints carry the engine's clock arrival from a committed
# run. This holds them to the engine run just made. The budgets move with
# the arrival, and 10 ps is under half of the pair's least margin (hold at
# the fast corner), so release 1.1 keeps release 1.0's constraints as long
# as its engine stays within that.
ARRIVAL_TOLERANCE = 0.010

pair-arrival-check:
	@python3 scripts/engine_arrival.py $(ENGINE_REPORT) --source check --out build/signoff/hhe_arrival.tcl \
	    --against constraints/hhe_arrival.tcl --tolerance $(ARRIVAL_TOLERANCE) | tail -1 | sed 's/^/pair-arrival-check: /' ; \
	test $${PIPESTATUS[0]} = 0 || { echo "pair-arrival-check: exit 1, the pair's engine arrivals differ from this run (make pair-arrival)"; exit 1; }

# CI: each step runs whatever the others gave. A step that fails counts as
# open while signoff/pending lists it under its own name. Mutants join once
# the bench passes, since every mutant reruns the whole bench.
CI_STEPS = model front mutants front-eco mutants-eco front-grant mutants-grant place equiv early-hhe early-pair placement-check

bench_passes = python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/hhe.ci/report.json"))["checks"]["bench"]["status"] != "pass")' 2> /dev/null

ci:
	@mkdir -p build/ci
	@: > build/ci/steps.txt
	@for step in $(CI_STEPS); do \
	    echo "=== ci step $$step"; \
	    if [ $$step = mutants ] && ! $(bench_passes); then \
	        echo "$$step skipped (the bench does not pass yet)" >> build/ci/steps.txt; continue; \
	    fi; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
	    listed=$$(grep -Ec "^$$step[[:space:]]" signoff/pending || true); \
	    if [ $$result = failed ] && [ $$listed != 0 ]; then result=open; fi; \
	    if [ $$result = passed ] && [ $$listed != 0 ]; then result="failed (it passes, so signoff/pending must drop it)"; fi; \
	    echo "$$step $$result" >> build/ci/steps.txt; \
	done
	@echo "=== ci steps"
	@cat build/ci/steps.txt
	@! grep -q ' failed' build/ci/steps.txt

.PHONY: model help bench synth synth-units synth-pair synth-pipes2 synth-pipes3 equiv views-sdc front mutants front-eco mutants-eco \
        front-grant mutants-grant early early-hhe early-pair \
        placement-check signoff pair-arrival-check ci
