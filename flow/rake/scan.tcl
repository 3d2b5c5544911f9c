source $::env(FLOW_LIB_DIR)/scan.tcl

# SCAN CHAINS
scan_stitch 4 scan_in scan_out sg13g2_buf_2
