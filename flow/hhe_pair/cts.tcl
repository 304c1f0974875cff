# after the clock tree: port budgets against the built tree, then repair

# The port budgets count from the leaves of the clock split, which the flow's
# first copy of the SDC predates, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
