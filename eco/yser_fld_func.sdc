source constraints/yser_fld_func.sdc

# THREE-BURST FILTER
set weight_operands [get_cells -regexp {u_pilot_est\.(ram_q|count|sum_i|sum_q)\\?\[[0-9]+\\?\].*|u_pilot_est\.report_first.*}]
set weight_stores [get_cells -regexp {u_pilot_est\.weight_store_[iq]\\?\[[0-9]+\\?\].*}]
set square_inputs [get_cells -regexp {u_pilot_est\.square_in\\?\[[0-9]+\\?\].*}]
# The stores take clip at step 5 of a report, and square_in takes the filter at steps 8 and
# 9, from operands that hold from step 4 (ram_q from the step-1 read until the step-10
# read, count from step 3, the report's sums and its first flag for the whole report). No
# other input of square_in comes from these registers. The patched pilot_est stops
# simulation if they change in steps 5 to 9, so the adder tree into both is timed over two
# cycles.
set_multicycle_path 2 -setup -from $weight_operands -to $weight_stores
set_multicycle_path 2 -setup -from $weight_operands -to $square_inputs
# Hold stays on the launching edge, as for any two-cycle setup path.
set_multicycle_path 1 -hold -from $weight_operands -to $weight_stores
set_multicycle_path 1 -hold -from $weight_operands -to $square_inputs
