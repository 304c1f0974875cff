# after detailed placement: reports and a DEF for the open tools
source [file join [file dirname [info script]] report.tcl]
report_placement 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_place.def
