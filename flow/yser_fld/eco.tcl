# One ECO round on the routed top, run as
#   openroad -exit -no_init flow/yser_fld/eco.tcl
# with ECO_DESIGN (routed database), ECO_SDC, ECO_SPEF_SLOW, ECO_SPEF_FAST, ECO_EDITS (Tcl
# with the netlist change, may be empty) and ECO_OUT. Die, pads, macros and pins stay.

foreach name {ECO_DESIGN ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 910 "$name is not set"
  }
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m40C} io {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$io.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$sram.lib
  }
  read_liberty -corner $corner build/rake/abstract/rake_$corner.lib
}
read_db $::env(ECO_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]

# The unchanged cells stay where they are; only new and resized cells move.
set block [ord::get_db_block]
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen $inst
  }
}

# EDITS
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
repair_timing -setup -hold -hold_margin 0.03 -verbose
foreach inst $frozen {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# The router keeps the guides of untouched nets; nets whose pins moved lose their wires.
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 20
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

write_db $::env(ECO_OUT)
