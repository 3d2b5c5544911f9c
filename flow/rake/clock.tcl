source $::env(FLOW_LIB_DIR)/report.tcl

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# REPAIR
# The repair estimates wires with the LEF's via resistances and sign-off's corner scaling
# (rc.tcl), and keeps a setup margin, since the top's flat timing read the rake's own paths
# 0.15 ns worse than the rake's sign-off did (yser_fld-signoff-5).
source $::env(FLOW_LIB_DIR)/rc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect

# REPORTS
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/timing_cts.txt
report_clock_latency > $::env(REPORTS_DIR)/clock_latency.txt
