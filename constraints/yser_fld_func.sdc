source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.477 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_sample -period 25.431 [get_ports clk_sample]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Port budgets count from the pins, so once the tree is built its delay must be in the
# paths. A flow session that reads this file after the tree gets propagated clocks here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# MODE
# Functional mode: both clock muxes pass their own pad clock and every reset comes through
# its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# The clock network search ignores the case analysis above and counts clk_core on every
# register behind the muxes as a second clock. Cutting the test input of each mux leaves
# those registers with their own clock alone. The clock stage gives each sample island a
# copy of the sample mux (u_cell_west and the like), which the pattern takes too.
set_disable_timing -from A1 -to X [get_cells {u_clk_sample_mux.u_cell* u_spi_sck_mux.u_cell}]

if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # scan_en is low in functional mode. The flow sets SCAN_ENABLE_FREE so that shift paths
  # are timed as well and get their hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SAMPLE INTERFACE
# The ADC and the FPGA run on the board's clk_sample, so both budgets count from the clock
# pin, and the tree's delay comes out of the chip's share.
set sample_inputs [get_ports {smp_data[*] smp_frame}]
set_input_delay -clock clk_sample -max 13.0 $sample_inputs
set_input_delay -clock clk_sample -min 2.0 $sample_inputs

set sample_outputs [get_ports {sym_data[*] sym_valid sym_hslot fb_drc[*] fb_rpc fb_strobe}]
set_output_delay -clock clk_sample -max 13.4 $sample_outputs
set_output_delay -clock clk_sample -min 0.0 $sample_outputs

# SPI INTERFACE
# The master launches and samples on spi_sck rising at the pin.
set_input_delay -clock spi_sck -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS PORTS
# rst_n asserts asynchronously and is released through rst_sync; slot_strobe enters a
# synchronizer. Both get a zero input delay only so that every port has one.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_sample 0.0 [get_ports slot_strobe]

if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  # Left free for the flow, scan_en has three quarters of a core period to fan out.
  # Sign-off holds scan_en low in this mode, so this budget is the flow's own and still
  # counts from the registers' mean clock arrival. The tester's budget is timed in shift.
  set core_clock [at_mean_arrival clk_core]
  set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

  # In shift every register runs on clk_core, so the enable is timed against clk_core
  # alone. Against the sample and SPI clocks it would be a crossing of a static signal.
  set_false_path -from [get_ports scan_en] -to [get_clocks {clk_sample spi_sck}]
}

# Asynchronous inputs: the pin reaches its synchronizers, and the reset pins of the spi_sck
# domain, within one core period. Hold and removal mean nothing against an unrelated edge.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n slot_strobe}]
set_false_path -hold -from [get_ports {rst_n slot_strobe}]

# smp_data[3:0] also enter the rake's scan chains, which the rake's view times against
# clk_core although scan_en holds its scan muxes in functional mode. The bound, the
# input's own 13 ns and one core period, keeps the test wire from being unbounded without
# timing it as a sample input.
set_max_delay -ignore_clock_latency 21.0 -from [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3]}] \
  -to [get_pins {u_rake/scan_in[*]}]

# irq is a level that the host reads at any time. It is bounded like the other outputs'
# clock-to-out, and has no hold requirement.
set_output_delay -clock clk_core 0.0 [get_ports irq]
set_max_delay -ignore_clock_latency 12.0 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CLOCK CROSSINGS
# clk_core and clk_sample share a board reference but no phase. Gray pointers, held words
# and synchronizer inputs must settle within one core period, so that a word is stable
# before its qualifier arrives. Hold against an unrelated edge means nothing.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# spi_sck runs only inside a frame and has no phase to clk_core. The request and
# acknowledge toggles enter synchronizers, and the words they qualify are held.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# THREE-BURST FILTER
# The weight stores take clip at step 5 of a report, and square_in takes the filter at steps
# 8 and 9, from operands that hold from step 4 (ram_q from the step-1 read until the step-10
# read, count from step 3, the report's sums and its first flag for the whole report). No
# other input of either comes from these registers. pilot_est stops simulation if they
# change in steps 5 to 9, so the adder tree into both is timed over two cycles, with hold
# on the launching edge.
set weight_operands [get_cells -regexp {u_pilot_est\.(ram_q|count|sum_i|sum_q)\\?\[[0-9]+\\?\].*|u_pilot_est\.report_first.*}]
set weight_stores [get_cells -regexp {u_pilot_est\.weight_store_[iq]\\?\[[0-9]+\\?\].*}]
set square_inputs [get_cells -regexp {u_pilot_est\.square_in\\?\[[0-9]+\\?\].*}]
set_multicycle_path 2 -setup -from $weight_operands -to $weight_stores
set_multicycle_path 2 -setup -from $weight_operands -to $square_inputs
set_multicycle_path 1 -hold -from $weight_operands -to $weight_stores
set_multicycle_path 1 -hold -from $weight_operands -to $square_inputs
