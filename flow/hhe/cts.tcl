# after the clock tree: port budgets against the built tree, then repair
source [file join [file dirname [info script]] report.tcl]

# The SDC counts port delays from the mean clock arrival at the registers,
# which it can only find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HHE_SDC)
estimate_parasitics -placement
report_clocks 4_1_cts_tree

repair_timing_helper
detailed_placement
report_placement 4_1_cts
report_clocks 4_1_cts
