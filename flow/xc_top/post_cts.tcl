# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair. SDC_FILE is unset
# by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
read_sdc $::env(XC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
