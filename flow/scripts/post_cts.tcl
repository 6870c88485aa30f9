# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before setup and
# hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
