# Synthesis of hhe_north, with hhe kept as a black box as in the pair

$(NORTH_NETLIST): tools/synth.tcl $(NORTH_RTL) flow/hhe_north/north.sdc
	mkdir -p $(@D)
	SYNTH_THREADS=$(NORTH_THREADS) TMPDIR=/tmp SYNTH_TOP=hhe_north SYNTH_OUT=$(@D) \
	SYNTH_SDC=flow/hhe_north/north.sdc SYNTH_BLACKBOX=hhe \
	$(GATESYN) --run-record $(@D)/run-record.json tools/synth.tcl $(NORTH_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
