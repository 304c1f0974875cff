# after global routing: reports on the routed estimate
source [file join [file dirname [info script]] report.tcl]
report_placement 5_1_grt global_routing
report_clocks 5_1_grt
