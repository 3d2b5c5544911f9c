source $::env(FLOW_LIB_DIR)/report.tcl

# SUPPLY
global_connect

# PLACED TIMING
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/timing_placed.txt
write_cell_count $::env(REPORTS_DIR)/cells_placed.txt
