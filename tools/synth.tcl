# Flat synthesis at the slow corner: gatesyn tools/synth.tcl RTL_FILES, settings from tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner: cells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the estimate falls back on the library's wire
# load model, which more than doubles a block of this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells the netlist must not get
# Latches, scan flops, clock gates and delay cells come only from the RTL's
# wrappers, the scan flow and hold repair. sg13g2_dfrbp_2 and sighold are
# barred by the platform.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
}

# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A build for counting keeps the units' borders, with logic still optimised
# across them and then grouped back into its units.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
    set_keep_hierarchy -all -across
}

# design
set options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) {
        lappend options -parameter $assignment
    }
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend options -blackbox $module
    }
}
read_rtl -top $top {*}$options {*}$argv

# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
