source $::env(FLOW_LIB_DIR)/report.tcl

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# REPAIR
repair_timing_helper
detailed_placement
global_connect

# REPORTS
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/timing_cts.txt
report_clock_latency > $::env(REPORTS_DIR)/clock_latency.txt
