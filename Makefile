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
# Release 1.1: the release 1.0 layout, byte for byte, then its ECO, the
# pair on the ECO engine's views, the sign-off command, our own checks and
# the hand-off of the ECO engine. The engine runs under the release bars;
# the pair can't pass them while its tool row is open, so it runs plain.
# SIGNOFF_BAR=--record writes the figures that the release bars compare.
SIGNOFF_BAR ?= --release
ECO_VIEWS = build/hhe/views-eco
ECO_REPORT = build/signoff/hhe_eco/report.json

signoff:
	$(MAKE) synth synth-pair
	$(MAKE) final
	@mkdir -p build/signoff
	@: > build/signoff/steps.txt
	@if sha256sum --quiet -c eco/release-1.0.sha256; then echo "release 1.0 layout: rebuilt byte for byte"; \
	 else echo "release 1.0 layout: exit 1, the DEF differs from release 1.0"; fi >> build/signoff/steps.txt
	$(MAKE) eco eco-views
	@if sha256sum --quiet -c eco/release-1.0-lef.sha256; then echo "release 1.1 LEF: release 1.0's byte for byte"; \
	 else echo "release 1.1 LEF: exit 1, the LEF differs from release 1.0's"; fi >> build/signoff/steps.txt
	$(MAKE) pair-final HHE_VARIANT=eco
	@for step in "hhe_eco signoff/hhe_eco.toml $(SIGNOFF_BAR)" \
	             "hhe_pair-r0 signoff/hhe_pair.toml -D variant=r0 $(filter --record,$(SIGNOFF_BAR))" \
	             "hhe_pair-mx signoff/hhe_pair.toml -D variant=mx $(filter --record,$(SIGNOFF_BAR))"; do \
	    set -- $$step; name=$$1; shift; \
	    case $$name in hhe_pair*) set -- "$$@" -D design=$(ECO_SRC)/designs/hhe_pair.json \
	        -D engine_views=$(ECO_VIEWS) -D engine_report=$(ECO_REPORT);; esac; \
	    $(SIGNOFF) run "$$@" --out build/signoff/$$name | tee build/signoff/$$name.log; \
	    echo "$$name: $$(tail -n 1 build/signoff/$$name.log)" >> build/signoff/steps.txt; \
	    if [ $$name = hhe_eco ]; then $(MAKE) --no-print-directory pair-arrival-check ENGINE_REPORT=$(ECO_REPORT) >> build/signoff/steps.txt 2>&1; fi; \
	done
	@$(MAKE) --no-print-directory own-checks HHE_VARIANT=eco > build/signoff/own-checks.log 2>&1; \
	    echo "own-checks: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory handoff HHE_VARIANT=eco > build/signoff/handoff.log 2>&1; \
	    echo "handoff: exit $$?" >> build/signoff/steps.txt
	@$(MAKE) --no-print-directory handoff-check HHE_VARIANT=eco > build/signoff/handoff-check.log 2>&1; \
	    echo "handoff-check: exit $$?" >> build/signoff/steps.txt
	@cat build/signoff/steps.txt
	@grep -q '^hhe_eco: SIGNOFF PASS' build/signoff/steps.txt && ! grep -q 'exit [1-9]' build/signoff/steps.txt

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
CI_STEPS = model front mutants front-eco mutants-eco place equiv early-hhe early-pair placement-check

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

.PHONY: model help bench synth synth-units synth-pair synth-pipes2 synth-pipes3 equiv views-sdc front mutants early early-hhe early-pair \
        placement-check signoff pair-arrival-check ci
