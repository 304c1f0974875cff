# Tools of the flow, and the rules that call them by name

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR SRAM_DIR

# synthesis
SYNTH_ENV = SYNTH_THREADS=$(TOOL_THREADS) TMPDIR=/tmp
HHE_PARAMETERS = $(if $(GATE_PIPES),SYNTH_PARAMETERS=GATE_PIPES=$(GATE_PIPES))

# The netlist is built for a clock 18% shorter than sign-off's. At the real
# period synthesis hands its spare time back as area, and placement then
# found the design 4 ns short where synthesis had seen +0.07 ns.
SYNTH_PERIOD_SCALE ?= 0.82
HHE_SYNTH_SDC = build/hhe/constraints/hhe_func_synth.sdc

$(HHE_SYNTH_SDC): constraints/hhe_func.sdc tools/tools.mk
	mkdir -p $(@D)
	awk -v scale=$(SYNTH_PERIOD_SCALE) \
	    '/^set (core|fabric)_period / { $$3 = sprintf("%.3f", $$3 * scale) } { print }' $< > $@

$(HHE_NETLIST): tools/synth.tcl $(HHE_RTL) $(HHE_SYNTH_SDC)
	mkdir -p $(@D)
	$(SYNTH_ENV) $(HHE_PARAMETERS) SYNTH_TOP=hhe SYNTH_OUT=$(@D) SYNTH_SDC=$(HHE_SYNTH_SDC) \
	$(GATESYN) --run-record $(@D)/run-record.json tools/synth.tcl $(HHE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# The patched RTL of an ECO (eco/eco.mk, grant/grant.mk), synthesized as the release's own.
$(ECO_NETLIST): tools/synth.tcl $(ECO_DESIGN) $(HHE_SYNTH_SDC)
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=hhe SYNTH_OUT=$(@D) SYNTH_SDC=$(HHE_SYNTH_SDC) \
	$(GATESYN) --run-record $(@D)/run-record.json tools/synth.tcl $(call design_files,$(ECO_DESIGN)) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

$(GRANT_NETLIST): tools/synth.tcl $(GRANT_DESIGN) $(HHE_SYNTH_SDC)
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=hhe SYNTH_OUT=$(@D) SYNTH_SDC=$(HHE_SYNTH_SDC) \
	$(GATESYN) --run-record $(@D)/run-record.json tools/synth.tcl $(call design_files,$(GRANT_DESIGN)) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# Cells by unit: the same build with the units' borders kept, for counting only.
$(HHE_UNITS_REPORT): tools/synth.tcl $(HHE_RTL) constraints/hhe_func.sdc
	mkdir -p $(@D)
	$(SYNTH_ENV) $(HHE_PARAMETERS) SYNTH_TOP=hhe SYNTH_OUT=$(@D) SYNTH_SDC=constraints/hhe_func.sdc \
	SYNTH_KEEP_UNITS=1 \
	$(GATESYN) tools/synth.tcl $(HHE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	python3 tools/cells_by_unit.py $(@D)/hhe.v hhe $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $@
	cat $@

# The pair keeps hhe as a black box, as the hardened block it is.
$(PAIR_NETLIST): tools/synth.tcl $(PAIR_RTL) constraints/hhe_pair_func.sdc
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=hhe_pair SYNTH_OUT=$(@D) SYNTH_SDC=constraints/hhe_pair_func.sdc \
	SYNTH_BLACKBOX=hhe \
	$(GATESYN) --run-record $(@D)/run-record.json tools/synth.tcl $(PAIR_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# layout: the stock flow, run on the layout tool from our netlists
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR)
HHE_FLOW_NETLIST = SYNTH_NETLIST_FILES=$(abspath $(HHE_NETLIST))
PAIR_FLOW_NETLIST = SYNTH_NETLIST_FILES=$(abspath $(PAIR_NETLIST))

# A saved layout as DEF or Verilog, since only the layout tool reads its database.
%.def: %.odb tools/export_db.tcl
	EXPORT_ODB=$< EXPORT_DEF=$@ $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) tools/export_db.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

%.netlist.v: %.odb tools/export_db.tcl
	EXPORT_ODB=$< EXPORT_NETLIST=$@ $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) tools/export_db.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# equivalence of a netlist with the RTL
EQUIV_ENV = EQUIV_THREADS=$(TOOL_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) TMPDIR=/tmp
EQUIV_WALL_S ?= 1800

equiv-synth: $(HHE_NETLIST)
	$(EQUIV_ENV) tools/equiv.sh hhe build/hhe/equiv-synth $(HHE_NETLIST) $(HHE_SYNTH_DIR)/stages $(HHE_RTL)

equiv-placed: $(HHE_PLACED_NETLIST)
	$(EQUIV_ENV) tools/equiv.sh hhe build/hhe/equiv-placed $(HHE_PLACED_NETLIST) $(HHE_SYNTH_DIR)/stages $(HHE_RTL)

# Four-state simulation of the synthesized netlist from all-unknown registers,
# with the kit's cell and SRAM models and no timing.
XCHECK_TOP ?= hhe_xcheck_tb
XCHECK_BENCH ?= tb/$(XCHECK_TOP).sv
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

xcheck: $(HHE_NETLIST) $(XCHECK_BENCH)
	mkdir -p build/hhe/xcheck
	$(POPPY) sim -nospecify --threads $(TOOL_THREADS) --top $(XCHECK_TOP) \
	    $(CELL_MODELS) $(SRAM_MODELS) $(HHE_NETLIST) $(XCHECK_BENCH) > build/hhe/xcheck/sim.log 2>&1 \
	    || { tail -40 build/hhe/xcheck/sim.log; exit 1; }
	tail -5 build/hhe/xcheck/sim.log

# The same bench on the RTL or on a layout netlist, for the checks' make
# include: XCHECK_DESIGN lists the design's own files, XCHECK_LOG the log.
XCHECK_THREADS ?= 4

sim-xcheck: $(XCHECK_BENCH)
	mkdir -p $(dir $(XCHECK_LOG))
	$(POPPY) sim -nospecify --threads $(XCHECK_THREADS) --top $(XCHECK_TOP) \
	    $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_DESIGN) $(XCHECK_BENCH) > $(XCHECK_LOG) 2>&1 \
	    || { tail -20 $(XCHECK_LOG); exit 1; }
	grep '^xcheck:' $(XCHECK_LOG)

.PHONY: equiv-synth equiv-placed xcheck sim-xcheck
