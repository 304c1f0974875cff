# Worst setup and hold of the routed engine at one corner and in one mode,
# on the parasitics that FILL_TIMING_SPEF gives (fill/fill.mk, fill-timing)

foreach library $::env(FILL_TIMING_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(FILL_TIMING_NETLIST)
link_design hhe
read_spef $::env(FILL_TIMING_SPEF)

# the mode's own constraints, with the port budgets taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]

set label $::env(FILL_TIMING_LABEL)
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "fill-timing: no $check path"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "fill-timing: %s %s %.3f %s %s" $label $check $slack $startpoint $endpoint]
}
report_checks -path_delay min_max -format full_clock_expanded -digits 3
