# after the clock tree: port budgets against the built tree, then repair

# The SDC counts port delays from the mean clock arrival at the registers,
# which it can only find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
