# Flat timing of hhe_pair at one corner, from both levels' netlists and parasitics

set corner $::env(FLAT_CORNER)

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design hhe_pair

# parasitics: the block's for each copy, then the pair's own nets
foreach instance {u_hhe0 u_hhe1} {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_PAIR_SPEF)

# The pair's SDC sets the port budgets from the engine's arrival figures,
# as sign-off reads it with the engines' Liberty views.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set failed 0

# whole design
foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    set worst($side) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total($side) [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%s %s: worst slack %.4f ns, total negative slack %.4f ns" $corner $name $worst($side) $total($side)]
    report_checks -path_delay $side -group_path_count 1 -digits 3
    if {$worst($side) < 0} {
        set failed 1
    }
}

# The figures that the budgets count from against the registers' own mean
# arrival, which only a flat run can see. A gap shifts every port path's
# slack, and a large one means the figures are stale. This comes after the
# slacks because reading an arrival before the timer's first update crashed
# the timer.
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_fabric} {
    set references {}
    foreach engine {u_hhe0 u_hhe1} {
        set words [hhe_clock_reference $engine $clock]
        if {![dict exists $words -reference_pin]} {
            puts "FAIL: $clock reaches $engine with no split to count from"
            set failed 1
            continue
        }
        set pin [dict get $words -reference_pin]
        lappend references [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {![llength $references]} {
        continue
    }
    set reference [expr {[tcl::mathop::+ {*}$references] / [llength $references]}]
    set insertion [hhe_insertion $clock max]
    set mean [mean_clock_arrival $clock]
    puts [format "%s %s arrival: split %.3f + engine %.3f ns, registers' mean %.3f ns, gap %+.3f ns" \
              $corner $clock $reference $insertion $mean [expr {$mean - $reference - $insertion}]]
}

# Ring across the seam, u_hhe0's output registers to u_hhe1's input
# registers. Both instances' ring pins lie on one flat net, so the paths are
# found through u_hhe1's pins and their start points are checked.
set seam [list -through [get_pins u_hhe1/ring_in_*]]
set ring_pins [llength [get_pins u_hhe1/ring_in_*]]
foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    report_checks -path_delay $side {*}$seam -group_path_count 1 -digits 3
    report_checks -path_delay $side {*}$seam -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
    set seam_count($side) 0
    set seam_worst($side) 1e9
    foreach path [find_timing_paths -path_delay $side {*}$seam -group_path_count 100 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {![string match u_hhe0/* $start] || ![$path is_check]} {
            puts "FAIL: seam path from $start to [get_full_name [get_property $path endpoint]]"
            set failed 1
            continue
        }
        incr seam_count($side)
        set seam_worst($side) [expr {min($seam_worst($side), [sta::time_sta_ui [$path slack]])}]
    }
    puts [format "%s seam %s: %d paths, worst slack %.3f ns" $corner $name $seam_count($side) $seam_worst($side)]
    if {$seam_count($side) < $ring_pins} {
        puts "FAIL: $seam_count($side) seam $name paths found for $ring_pins ring pins"
        set failed 1
    }
    if {$seam_worst($side) < 0} {
        set failed 1
    }
}

puts [format "result: %s setup %.3f ns, hold %.3f ns; seam setup %.3f ns, hold %.3f ns over %d paths" \
          $corner $worst(max) $worst(min) $seam_worst(max) $seam_worst(min) $seam_count(max)]
exit $failed
