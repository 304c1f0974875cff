# after global placement: scan chains, then reports
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]
report_placement 3_3_place_gp
