# Flat timing of hhe_pair at one corner, from both levels' netlists and parasitics

set corner $::env(FLAT_CORNER)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]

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

# The SDC's port budgets count from the mean register arrival, which it
# measures only once it is told that the trees are built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# whole design
set failed 0
foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%s %s: worst slack %.4f ns, total negative slack %.4f ns" $corner $name $wns $tns]
    if {$side eq $check} {
        set worst $wns
        set total $tns
    }
}
report_checks -path_delay $check -group_path_count 1 -digits 3

# Ring across the seam, u_hhe0's output registers to u_hhe1's input
# registers. Both instances' ring pins lie on one flat net, so the paths are
# found through u_hhe1's pins and their start points are checked.
set seam [list -through [get_pins u_hhe1/ring_in_*]]
report_checks -path_delay $check {*}$seam -group_path_count 1 -digits 3
report_checks -path_delay $check {*}$seam -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
set seam_count 0
set seam_worst 1e9
foreach path [find_timing_paths -path_delay $check {*}$seam -group_path_count 100 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {![string match u_hhe0/* $start] || ![$path is_check]} {
        puts "FAIL: seam path from $start to [get_full_name [get_property $path endpoint]]"
        set failed 1
        continue
    }
    incr seam_count
    set seam_worst [expr {min($seam_worst, [sta::time_sta_ui [$path slack]])}]
}
puts [format "%s seam %s: %d paths, worst slack %.3f ns" $corner $check_name $seam_count $seam_worst]

set ring_pins [llength [get_pins u_hhe1/ring_in_*]]
if {$seam_count < $ring_pins} {
    puts "FAIL: $seam_count seam paths found for $ring_pins ring pins"
    set failed 1
}
if {$worst < 0 || $seam_worst < 0} {
    set failed 1
}
puts [format "result: %s %s worst %.4f ns, total %.4f ns, seam worst %.3f ns over %d paths" \
          $corner $check_name $worst $total $seam_worst $seam_count]
exit $failed
