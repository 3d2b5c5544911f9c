source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk_core -period 8.477 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set period [get_property [get_clocks clk_core] period]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # The top holds scan_en low in functional mode. The flow sets SCAN_ENABLE_FREE to time
    # the shift paths as well, so that hold repair covers them.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(BLOCK_VIEW)]} {
    # A driver on the clock port would enter the clock tree arcs of the block's timing views,
    # so the views are written without it.
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}
# The top's nets from the rake's outputs run to the combiner and the pilot estimator beside
# it, up to 80 fF (ds_sector[2] in yser_fld-signoff-5). The rake's outputs are sized for
# 60 fF, and the top buffers each output whose loads lie more than 100 um from the pin.
set_load 0.06 [all_outputs]

# PORT BUDGETS
# Each port delay is the top level's share of the period, counted from the mean clock
# arrival at the rake's registers.
set outside [at_mean_arrival clk_core]

# RING READS
# rd_addr crosses the bank band to the farthest strip, while rd_data comes from the read
# register beside the south edge, so the top takes 60% of the period for the address and
# 40% for the data.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rd_data*]
set_input_delay {*}$outside -min 0.0 [get_ports rd_data*]
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports {rd_valid rd_addr*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_valid rd_addr*}]

# REGISTER ACCESS
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {cfg_wr cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_wr cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]

# TIME BASE
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports tb_*]
set_input_delay {*}$outside -min 0.0 [get_ports tb_*]

# PILOT SUMS AND DESPREAD DATA
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {pil_* ds_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {pil_* ds_*}]

# The combiner matches ds_sector, ds_mac and ds_code against the serving sector before it
# enables its input registers, which took 6.6 ns from the rake's pin in flat timing of
# yser_fld-signoff-5 (-0.061 ns), so the top takes 70% of the period for them.
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {ds_sector* ds_mac ds_code*}]

# RESET AND SCAN
# rst_n and scan_en reach every register of the rake, so the rake keeps 70% of the period
# for their trees.
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
