# Checks of our own, for what the sign-off command does not judge. The root
# Makefile includes this after tools/tools.mk and flow/flow.mk.

CHECKS_TOP := $(firstword $(MAKEFILE_LIST))
CHECKS_WORK = build/checks
CHECKS_THREADS ?= 4
VERILATOR ?= verilator
YOSYS ?= yosys
STA ?= sta

# layout views
HHE_LAYOUT = build/hhe/flow/results/ihp-sg13g2/hhe/$(HHE_VARIANT)
HHE_FINAL_ODB = $(HHE_LAYOUT)/6_final.odb
HHE_FINAL_NETLIST = $(HHE_LAYOUT)/6_final.v
HHE_FINAL_DEF = $(HHE_LAYOUT)/6_final.def
HHE_FINAL_SPEF ?= $(HHE_LAYOUT)/6_final.spef
HHE_PLACED_DEF ?= $(HHE_LAYOUT)/3_place.def
HHE_PLACED_NETLIST ?= $(HHE_LAYOUT)/3_place.netlist.v
# The ECO layouts are checked against their own RTL and synthesis, the
# patched copies under build/eco (release 1.1, eco/eco.mk) and build/grant
# (release 1.3 and its fill, grant/grant.mk).
ifneq ($(filter eco,$(HHE_VARIANT)),)
HHE_SYNTH_NETLIST = $(ECO_NETLIST)
XPROP_RTL = $(call design_files,$(ECO_DESIGN))
else ifneq ($(filter grant fill,$(HHE_VARIANT)),)
HHE_SYNTH_NETLIST = $(GRANT_NETLIST)
XPROP_RTL = $(call design_files,$(GRANT_DESIGN))
else
HHE_SYNTH_NETLIST = build/hhe/synth/hhe.v
XPROP_RTL = $(HHE_RTL)
endif
PAIR_LAYOUTS = build/hhe_pair/flow/results/ihp-sg13g2/hhe_pair

# The layout netlist is the final one once it exists, the placed one before.
HHE_LAYOUT_NETLIST := $(if $(wildcard $(HHE_FINAL_ODB)),$(HHE_FINAL_NETLIST),$(HHE_PLACED_NETLIST))
HHE_LAYOUT_DEF := $(if $(wildcard $(HHE_FINAL_ODB)),$(HHE_FINAL_DEF),$(HHE_PLACED_DEF))

# libraries by corner, the cells' first
SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_$(2).lib)
LIBERTY_slow = $(call corner_liberty,slow_1p08V_125C,slow_1p08V_125C)
LIBERTY_typ = $(call corner_liberty,typ_1p20V_25C,typ_1p20V_25C)
LIBERTY_fast = $(call corner_liberty,fast_1p32V_m40C,fast_1p32V_m55C)
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
       $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)

# The hand-off views lie where the layout flow's HHE_VIEWS puts them, or
# beside the final layout. Each corner's parasitics are the ones its view
# was written from, where the views carry their own.
HHE_VIEWS ?= $(HHE_LAYOUT)
corner_spef = $(or $(wildcard $(HHE_VIEWS)/hhe_$(1).spef),$(HHE_FINAL_SPEF))
BLOCK_SPEF_slow ?= $(call corner_spef,slow)
BLOCK_SPEF_typ ?= $(call corner_spef,typ)
BLOCK_SPEF_fast ?= $(call corner_spef,fast)
BLOCK_NETLIST ?= $(HHE_FINAL_NETLIST)

run_sta = $(STA) -no_splash -threads $(CHECKS_THREADS) -exit

# scan: flush and load-capture-unload on the layout netlist
SCAN_NETLIST ?= $(HHE_LAYOUT_NETLIST)
SCAN_WORK = $(CHECKS_WORK)/scan/$(subst /,_,$(basename $(SCAN_NETLIST)))
CELL_MODELS_2STATE = $(CHECKS_WORK)/cells/sg13g2_cells.v

$(CELL_MODELS_2STATE): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_WORK)/chains.svh: $(SCAN_NETLIST) checks/scan.py checks/netlist.py
	mkdir -p $(@D)
	python3 checks/scan.py $< --header $@ > $(@D)/chains.txt || { cat $(@D)/chains.txt; exit 1; }
	cat $(@D)/chains.txt

# Optimizing the generated C++ costs minutes and saves only seconds of a short run.
$(SCAN_WORK)/obj/scan_tb: $(SCAN_WORK)/chains.svh checks/scan_tb.sv checks/cells_extra.v $(CELL_MODELS_2STATE)
	rm -rf $(@D)
	$(VERILATOR) --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb \
	    -Mdir $(@D) -o scan_tb -I$(SCAN_WORK) \
	    $(CELL_MODELS_2STATE) checks/cells_extra.v $(SCAN_NETLIST) checks/scan_tb.sv \
	    > $(SCAN_WORK)/build.log 2>&1 || { tail -20 $(SCAN_WORK)/build.log; exit 1; }

check-scan: $(SCAN_WORK)/obj/scan_tb
	$< +reference +unload=$(SCAN_WORK)/unload.txt > $(SCAN_WORK)/reference.log 2>&1 \
	    || { tail -20 $(SCAN_WORK)/reference.log; exit 1; }
	$< +unload=$(SCAN_WORK)/unload.txt $(SCAN_PLUSARGS) > $(SCAN_WORK)/scan.log 2>&1; \
	    status=$$?; grep -E '^(flush|capture|result|FAIL)' $(SCAN_WORK)/scan.log; exit $$status

# four-state start on the RTL and on the layout netlist
XPROP_NETLIST ?= $(HHE_LAYOUT_NETLIST)
XPROP_WORK = $(CHECKS_WORK)/xprop

check-xprop: $(XPROP_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_TOP) sim-xcheck XCHECK_DESIGN="$(XPROP_RTL)" XCHECK_LOG=$(XPROP_WORK)/rtl.log || status=1; \
	$(MAKE) --no-print-directory -f $(CHECKS_TOP) sim-xcheck XCHECK_DESIGN="$(XPROP_NETLIST)" XCHECK_LOG=$(XPROP_WORK)/netlist.log || status=1; \
	echo "result: RTL $$(sed -n 's/^xcheck: //p' $(XPROP_WORK)/rtl.log); $(notdir $(XPROP_NETLIST)) $$(sed -n 's/^xcheck: //p' $(XPROP_WORK)/netlist.log)"; \
	exit $$status

# flat timing of hhe_pair, one corner a session (VARIANT=r0 or mx)
FLAT_VARIANT = $(or $(VARIANT),r0)
FLAT_BLOCK_NETLIST ?= $(BLOCK_NETLIST)
FLAT_PAIR_NETLIST ?= $(PAIR_LAYOUTS)/$(FLAT_VARIANT)/6_final.v
FLAT_PAIR_SPEF ?= $(PAIR_LAYOUTS)/$(FLAT_VARIANT)/6_final.spef
FLAT_WORK = $(CHECKS_WORK)/flat/$(FLAT_VARIANT)

flat_session = FLAT_CORNER=$(1) FLAT_LIBERTY="$(LIBERTY_$(1))" \
    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(BLOCK_SPEF_$(1)) \
    FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) \
    FLAT_SDC=constraints/hhe_pair_func.sdc $(run_sta) checks/flat.tcl > $(FLAT_WORK)/$(1).log 2>&1

check-flat: $(FLAT_BLOCK_NETLIST) $(BLOCK_SPEF_slow) $(BLOCK_SPEF_fast) $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF) \
            constraints/hhe_pair_ports.tcl constraints/hhe_arrival.tcl
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	$(call flat_session,slow) || status=1; \
	$(call flat_session,fast) || status=1; \
	grep -h -E '^(slow|fast) |^FAIL|^Error' $(FLAT_WORK)/slow.log $(FLAT_WORK)/fast.log; \
	echo "result: $(FLAT_VARIANT), $$(sed -n 's/^result: //p' $(FLAT_WORK)/slow.log); $$(sed -n 's/^result: //p' $(FLAT_WORK)/fast.log)"; \
	exit $$status

# the block's Liberty views against its own timing, and their ring_in_*
# loads, corner by corner
# Pointed at a hand-off folder (HHE_VIEWS=build/handoff), the check reads the
# released views, netlist, SPEF and functional constraints.
LIBERTY_VIEW_slow ?= $(HHE_VIEWS)/hhe_slow.lib
LIBERTY_VIEW_typ ?= $(HHE_VIEWS)/hhe_typ.lib
LIBERTY_VIEW_fast ?= $(HHE_VIEWS)/hhe_fast.lib
LIBERTY_NETLIST ?= $(or $(wildcard $(HHE_VIEWS)/hhe.v),$(BLOCK_NETLIST))
LIBERTY_SDC ?= $(or $(wildcard $(HHE_VIEWS)/hhe_func.sdc),constraints/hhe_func.sdc)
LIBERTY_WORK = $(CHECKS_WORK)/liberty

arcs_session = BLOCK_LIBERTY="$(LIBERTY_$(1))" BLOCK_NETLIST=$(LIBERTY_NETLIST) BLOCK_SPEF=$(BLOCK_SPEF_$(1)) \
    ARCS_SOURCE=$(2) ARCS_VIEW=$(LIBERTY_VIEW_$(1)) ARCS_SDC=$(LIBERTY_SDC) \
    ARCS_OUT=$(LIBERTY_WORK)/$(2)_$(1).txt \
    $(run_sta) checks/liberty.tcl > $(LIBERTY_WORK)/$(2)_$(1).log 2>&1 \
    || { grep -v '^Warning' $(LIBERTY_WORK)/$(2)_$(1).log | tail -5; false; }
compare_arcs = python3 checks/compare_arcs.py $(1) $(LIBERTY_WORK)/view_$(1).txt $(LIBERTY_WORK)/netlist_$(1).txt \
    --liberty $(LIBERTY_VIEW_$(1)) > $(LIBERTY_WORK)/compare_$(1).txt

check-liberty: $(LIBERTY_NETLIST) $(BLOCK_SPEF_slow) $(BLOCK_SPEF_typ) $(BLOCK_SPEF_fast) \
               $(LIBERTY_VIEW_slow) $(LIBERTY_VIEW_typ) $(LIBERTY_VIEW_fast) $(LIBERTY_SDC)
	@mkdir -p $(LIBERTY_WORK)
	@status=0; \
	for corner in slow typ fast; do rm -f $(LIBERTY_WORK)/*_$$corner.txt; done; \
	{ $(call arcs_session,slow,view) && $(call arcs_session,slow,netlist) && $(call compare_arcs,slow); } || status=1; \
	{ $(call arcs_session,typ,view) && $(call arcs_session,typ,netlist) && $(call compare_arcs,typ); } || status=1; \
	{ $(call arcs_session,fast,view) && $(call arcs_session,fast,netlist) && $(call compare_arcs,fast); } || status=1; \
	cat $(LIBERTY_WORK)/compare_{slow,typ,fast}.txt 2> /dev/null | grep -v '^[a-z]*:' | head -20; \
	echo "result: $$(cat $(LIBERTY_WORK)/compare_{slow,typ,fast}.txt 2> /dev/null | grep '^[a-z]*:' | paste -sd ';')"; \
	exit $$status

# clock trees of the routed block
CLOCKS_WORK = $(CHECKS_WORK)/clocks

clocks_session = CLOCKS_CORNER=$(1) BLOCK_LIBERTY="$(LIBERTY_$(1))" BLOCK_NETLIST=$(BLOCK_NETLIST) \
    BLOCK_SPEF=$(BLOCK_SPEF_$(1)) $(run_sta) checks/clocks.tcl > $(CLOCKS_WORK)/$(1).log 2>&1

check-clocks: $(BLOCK_NETLIST) $(BLOCK_SPEF_slow) $(BLOCK_SPEF_fast)
	@mkdir -p $(CLOCKS_WORK)
	@status=0; \
	$(call clocks_session,slow) || status=1; \
	$(call clocks_session,fast) || status=1; \
	grep -h -E '^(slow|fast) |^FAIL|^Error' $(CLOCKS_WORK)/slow.log $(CLOCKS_WORK)/fast.log; \
	echo "result: $$(sed -n 's/^result: //p' $(CLOCKS_WORK)/slow.log); $$(sed -n 's/^result: //p' $(CLOCKS_WORK)/fast.log)"; \
	exit $$status

# ring pins of the hand-off view, and where the pair abuts them
# Pointed at a hand-off folder, the check also holds its pin order to its LEF.
PINS_VIEW ?= $(if $(wildcard $(HHE_VIEWS)/hhe.lef),$(HHE_VIEWS)/hhe.lef,$(HHE_FINAL_DEF))
PINS_ORDER ?= $(wildcard $(HHE_VIEWS)/hhe_pins.csv)
PAIR_DEF_r0 ?= $(PAIR_LAYOUTS)/r0/6_final.def
PAIR_DEF_mx ?= $(PAIR_LAYOUTS)/mx/6_final.def

# The layouts are read as they are. As prerequisites, the DEFs would be
# written again from their databases whenever the export script is newer.
check-pins: checks/pins.py
	@for file in $(PINS_VIEW) $(PINS_ORDER) $(PAIR_DEF_r0) $(PAIR_DEF_mx); do \
	    test -s $$file || { echo "result: $$file is missing"; exit 1; }; \
	done
	python3 checks/pins.py $(PINS_VIEW) --pair r0=$(PAIR_DEF_r0) mx=$(PAIR_DEF_mx) \
	    $(if $(PINS_ORDER),--pin-order $(PINS_ORDER))

# Utilization, outline and cell count. The synthesized netlist is read as
# it is, never rebuilt from here.
SIZE_DEF ?= $(HHE_LAYOUT_DEF)

check-size: $(SIZE_DEF) checks/size.py
	python3 checks/size.py --def $(SIZE_DEF) --synth $(HHE_SYNTH_NETLIST) --limits signoff/hhe.limits.toml $(LEFS)

# All of them, one line each. A check that can't run fails like one that
# finds a fault.
OWN_CHECKS = check-scan check-xprop check-flat:r0 check-flat:mx check-liberty check-clocks check-pins check-size

own-checks:
	@mkdir -p $(CHECKS_WORK)/logs
	@: > $(CHECKS_WORK)/summary.txt
	@for entry in $(OWN_CHECKS); do \
	    check=$${entry%%:*}; variant=$${entry#*:}; log=$(CHECKS_WORK)/logs/$${entry/:/-}.log; \
	    if [ $$variant = $$entry ]; then variant=; fi; \
	    if $(MAKE) --no-print-directory -f $(CHECKS_TOP) $$check $${variant:+VARIANT=$$variant} > $$log 2>&1; then status=pass; else status=fail; fi; \
	    figure=$$(sed -n 's/^result: //p' $$log | tail -1); \
	    missing=$$(sed -n "s/.*No rule to make target '\([^']*\)'.*/\1/p" $$log | head -1); \
	    if [ -n "$$missing" ]; then figure="missing $$missing"; fi; \
	    printf '%-20s %s  %s\n' "$$check $$variant" $$status "$${figure:-see $$log}" >> $(CHECKS_WORK)/summary.txt; \
	done
	@cat $(CHECKS_WORK)/summary.txt
	@! grep -q ' fail ' $(CHECKS_WORK)/summary.txt

.PHONY: check-scan check-xprop check-flat check-liberty check-clocks check-pins check-size own-checks
