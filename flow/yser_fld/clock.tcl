# PORT BUDGETS ON THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now that
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(YSER_FLD_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
