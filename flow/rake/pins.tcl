source $::env(FLOW_LIB_DIR)/pins.tcl

# PIN SIDES
# The sample ring and its read register sit south, the pilot estimator and the combiner east.
set constrained 0
incr constrained [pins_on_edge bottom {rd_*}]
incr constrained [pins_on_edge top {clk_core rst_n scan_* cfg_* tb_*}]
incr constrained [pins_on_edge right {pil_* ds_*}]
check_pins_constrained $constrained
