# Clock tree figures of the routed block at one corner

source [file join [file dirname [info script]] block_timing.tcl]

set corner $::env(CLOCKS_CORNER)
set max_insertion 2.7
set max_skew 0.6
# Each ring port register must sit within half the skew limit of the mean,
# so that an output register in one copy and the input register it feeds in
# the next copy are never further apart than the skew limit.
set max_port_offset [expr {$max_skew / 2}]

# Sinks are the flops and the memories' clock pins, not clock gates or
# lockup latches. The timing tool counts no memory among its registers, so
# their pins are named. Arrivals are read only after a full timing update,
# since reading one at a memory pin before it crashes the tool.
sta::worst_slack_cmd max
set memory_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach port {A_CLK B_CLK} {
        lappend memory_pins {*}[get_pins -quiet "[get_full_name $cell]/$port"]
    }
}

proc sink_arrivals {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[string match sg13g2_*dfr* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
            lappend pins $pin
        }
    }
    if {$clock eq "clk_core"} {
        lappend pins {*}$::memory_pins
    }
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e20} {
            continue
        }
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

# ring port registers: the ends of the paths from the ring inputs and to the ring outputs
set_input_delay 0 -clock clk_core [get_ports {ring_in_*}]
set_output_delay 0 -clock clk_core [get_ports {ring_out_*}]

proc ring_registers {} {
    set names {}
    foreach path [find_timing_paths -from [get_ports {ring_in_*}] -group_path_count 100 -endpoint_path_count 1] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to [get_ports {ring_out_*}] -group_path_count 100 -endpoint_path_count 1] {
        lappend names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    return [lsort -unique $names]
}

set failed 0
set figures {}
foreach clock {clk_core clk_fabric} {
    set arrivals [sink_arrivals $clock]
    set times [dict values $arrivals]
    set count [llength $times]
    if {$count == 0} {
        puts "FAIL: $clock reaches no sink"
        set failed 1
        continue
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
              $corner $clock $count $earliest $latest $mean $skew]
    if {$latest > $max_insertion || $skew > $max_skew} {
        puts [format "FAIL: %s limits are %.1f ns insertion and %.1f ns skew" $clock $max_insertion $max_skew]
        set failed 1
    }
    lappend figures [format "%s insertion %.3f skew %.3f" $clock $latest $skew]

    if {$clock ne "clk_core"} continue
    set worst_offset 0
    foreach register [ring_registers] {
        set pin "$register/CLK"
        if {![dict exists $arrivals $pin]} {
            puts "FAIL: ring register $register has no clk_core arrival"
            set failed 1
            continue
        }
        set offset [expr {[dict get $arrivals $pin] - $mean}]
        if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_register $register
        }
    }
    puts [format "%s ring port registers: %d, furthest %.3f ns from the mean (%s)" \
              $corner [llength [ring_registers]] $worst_offset $worst_register]
    if {abs($worst_offset) > $max_port_offset} {
        puts [format "FAIL: a ring port register is more than %.2f ns from the mean" $max_port_offset]
        set failed 1
    }
    lappend figures [format "ring registers %+.3f" $worst_offset]
}

puts "result: $corner [join $figures {, }]"
exit $failed
