# final reports on the extracted layout
source [file join [file dirname [info script]] report.tcl]
report_placement 6_final extracted
report_clocks 6_final
