# final reports on the extracted layout
source [file join [file dirname [info script]] report.tcl]
report_placement 6_final extracted
report_clocks 6_final

# scan inputs to the first flop of each chain
report_checks -path_delay min_max -from [get_ports {scan_in[*]}] -group_path_count 8 -endpoint_path_count 1 \
    -format end -digits 3 > $::env(REPORTS_DIR)/6_final_scan_in.rpt
