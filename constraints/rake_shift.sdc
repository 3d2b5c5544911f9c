source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set period [get_property [get_clocks clk_core] period]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Every scan flop takes its scan input for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The top holds rst_n inactive for the whole shift, so the reset arcs carry no event here.
set_case_analysis 1 [get_ports rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Half of the shift period on either side of every port, counted from the mean clock
# arrival at the rake's registers.
set outside [at_mean_arrival clk_core]

set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

set functional_inputs [get_ports {cfg_wr cfg_addr* cfg_wdata* tb_* rd_data*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {cfg_rdata* rd_valid rd_addr* pil_* ds_*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
