# timing and region reports of a placement stage

proc unit_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc report_placement {stage} {
    set reports $::env(REPORTS_DIR)
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # slack
    sta::redirect_file_begin $reports/${stage}_summary.rpt
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_design_area
    sta::redirect_file_end
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout slew capacitance} -digits 3 > $reports/${stage}_setup.rpt

    # worst path to each failing endpoint, with its units and logic levels
    # (buffers and inverters left out)
    set paths [open $reports/${stage}_paths.tsv w]
    puts $paths "slack\tlevels\tfrom_unit\tto_unit\tstartpoint\tendpoint"
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set levels -1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"
                && ![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr levels
            }
        }
        puts $paths [join [list [format %.3f [get_property $path slack]] $levels \
                               [unit_name $start] [unit_name $end] $start $end] "\t"]
    }
    close $paths

    # cell area by region, against the placement density
    set regions [open $reports/${stage}_regions.rpt w]
    puts $regions [format "%-12s %12s %12s %6s %8s" region region_um2 cells_um2 fill density]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grouped 0.0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set region_area 0.0
        foreach box [$region getBoundaries] {
            set region_area [expr {$region_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
        set cell_area 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        set grouped [expr {$grouped + $cell_area}]
        puts $regions [format "%-12s %12.0f %12.0f %6.3f %8.2f" [$group getName] $region_area $cell_area \
                           [expr {$cell_area / $region_area}] $::env(PLACE_DENSITY)]
    }
    set all 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set all [expr {$all + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts $regions [format "%-12s %12s %12.0f" outside - [expr {$all - $grouped}]]
    close $regions

    puts "report: $stage"
}
