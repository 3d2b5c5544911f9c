# CLOCK
# Scan runs at 25 MHz on clk_core, which both clock muxes pass in test mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Port budgets count from the pin, so once the tree is built its delay must be in the
# paths. A flow session that reads this file after the tree gets a propagated clock here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Test mode selects clk_core at both muxes and bypasses the reset synchronizers. scan_en
# stays free, so that shift and capture, including capture between the functional
# domains, are both timed.
set_case_analysis 1 [get_ports test_mode]

# rst_n is held inactive for the whole test.
set_case_analysis 1 [get_ports rst_n]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER INTERFACE
# The tester drives and strobes every pin against the clk_core pin. clk_sample and spi_sck
# reach only the deselected mux inputs and carry no path.
set tester_inputs [get_ports {smp_data[*] smp_frame spi_cs_n spi_mosi slot_strobe scan_en
  clk_sample spi_sck}]
set_input_delay -clock clk_core -max 15.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs
set_output_delay -clock clk_core -max 15.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
