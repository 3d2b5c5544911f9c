# SHIFT HOLD
# In shift every register runs on clk_core, so paths between the functional clocks, which
# the functional constraints leave without a hold check, become hold checks. This session
# repairs them on the tree's database and writes it back, both corners loaded.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(RAKE_VIEWS)
define_corners slow fast
foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m40C} io {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$io.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$sram.lib
  }
  read_liberty -corner $corner $views/rake_$corner.lib
}
read_db $::env(SHIFT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(YSER_FLD_SHIFT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(SHIFT_DESIGN)
