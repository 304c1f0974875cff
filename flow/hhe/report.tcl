# timing, clock and region reports of a stage

proc unit_name {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc report_placement {stage {parasitics placement}} {
    set reports $::env(REPORTS_DIR)
    set block [ord::get_db_block]
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }

    # slack
    sta::redirect_file_begin $reports/${stage}_summary.rpt
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_design_area
    sta::redirect_file_end
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout slew capacitance} -digits 3 > $reports/${stage}_hold.rpt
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
    # Later stages no longer see the placement settings.
    set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : "-"}]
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
        puts $regions [format "%-12s %12.0f %12.0f %6.3f %8s" [$group getName] $region_area $cell_area \
                           [expr {$cell_area / $region_area}] $density]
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

# clock arrival at a pin, slow corner, rising edge
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Insertion delay and spread of each clock at its registers, and each SRAM
# clock pin against the registers that take its read data.
proc report_clocks {stage} {
    set out [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
    puts $out [format "%-12s %8s %8s %8s %8s %8s" clock sinks earliest mean latest spread]
    foreach clock {clk_core clk_fabric} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend arrivals [clock_arrival $pin]
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] \
                       [lindex $arrivals 0] $mean [lindex $arrivals end] \
                       [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }

    puts $out ""
    puts $out [format "%-34s %8s %10s %8s" "SRAM clock pin" arrival "registers" margin]
    foreach {clock_pin registers} [sram_read_registers] {
        set earliest [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin}]]
        set arrival [clock_arrival $clock_pin]
        puts $out [format "%-34s %8.3f %10.3f %8.3f" [get_full_name $clock_pin] $arrival $earliest \
                       [expr {$earliest - $arrival}]]
    }
    close $out
}

# Each SRAM clock pin with the clock pins of the registers that take that
# port's read data, straight or behind buffers.
proc sram_read_registers {} {
    set result {}
    foreach inst [get_cells -hierarchical *] {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set name [get_full_name $inst]
        foreach port {A B} {
            set clock_pin [get_pins -quiet $name/${port}_CLK]
            if {[llength $clock_pin] == 0} {
                continue
            }
            set registers {}
            foreach output [get_pins -quiet $name/${port}_DOUT*] {
                set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                while {[llength $loads] > 0} {
                    set next {}
                    foreach load $loads {
                        set cell [get_cells -of_objects $load]
                        if {[get_property $cell is_sequential]} {
                            lappend registers {*}[get_pins -of_objects $cell -filter "is_register_clock"]
                        } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
                            set driven [get_pins -of_objects $cell -filter "direction == output"]
                            lappend next {*}[get_pins -quiet -of_objects [get_nets -of_objects $driven] \
                                                 -filter "direction == input"]
                        }
                    }
                    set loads $next
                }
            }
            if {[llength $registers] > 0} {
                lappend result $clock_pin [lsort -unique $registers]
            }
        }
    }
    return $result
}
