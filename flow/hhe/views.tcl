# hand-off views of the routed block at the one corner that CORNERS names

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(HHE_VIEWS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The extraction rules hold one model, the nominal one. The slow and fast
# files scale its resistance and capacitance by 11% up and down, the spread
# that sign-off takes between its corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/hhe_nominal_$view_corner.spef
write_spef $nominal
set scale [dict get {slow 1.11 typ 1.0 fast 0.89} $view_corner]
exec python3 [file join [file dirname [info script]] scale_spef.py] $nominal $scale $views/hhe_$view_corner.spef
file delete $nominal
read_spef -corner $view_corner $views/hhe_$view_corner.spef

# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $::env(HHE_VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -digits 3 > $views/hhe_$view_corner.endpoints.rpt
report_wns -digits 3 > $views/hhe_$view_corner.slack.rpt
report_worst_slack -min -digits 3 >> $views/hhe_$view_corner.slack.rpt

# The model counts latency from the clock pins, not from the chip's source.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name hhe_$view_corner $views/hhe_$view_corner.lib

if {$view_corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/hhe.lef

    # ring pins, south to north on each edge, for the chip's abutment
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^ring_(in|out)_} $name -> direction]} {
            continue
        }
        set box [$bterm getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        set edge [expr {$direction eq "in" ? "west" : "east"}]
        lappend pins [list $edge [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $name $layer]
    }
    set out [open $views/ring_pins.txt w]
    puts $out "# hhe ring pins: edge, offset of the pin centre above the die's south edge (um), port, layer"
    foreach pin [lsort -decreasing -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin edge offset name layer
        puts $out [format "%-5s %9.3f  %-20s %s" $edge $offset $name $layer]
    }
    close $out
}
