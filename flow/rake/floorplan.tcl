source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

# CELL COUNT
write_cell_count $::env(REPORTS_DIR)/cells_synth.txt

# SCAN FLOPS
scan_swap scan_en
write_cell_count $::env(REPORTS_DIR)/cells_scan.txt
