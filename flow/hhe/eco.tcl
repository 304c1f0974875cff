# hold ECO on the routed layout, against extracted wires

# Extraction of the routed wires takes up to 0.09 ns of the hold margin back
# at the SRAM inputs, so hold is repaired once more and only the changed nets
# are routed again. The result stands in for 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $::env(HHE_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 3

# pins and places of every net, to find what the repair touches
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# Wires of nets whose pins changed or moved no longer fit them.
set after [net_pins $block]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
