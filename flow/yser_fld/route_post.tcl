# REPAIR ON GLOBAL ROUTES
# The flow's own repair ends with an incremental global route that stops on any overflow,
# and the hold buffers of the first routed top left some there (yser_fld-route-13). This
# repair runs the same steps, lets the incremental route finish with the overflow, and
# reports it, so that detailed routing can judge it.
set reports $::env(REPORTS_DIR)
# The repair estimates with the layer capacitances fitted to the routed top, the LEF's via
# resistances and sign-off's corner scaling, so that it sees the wires as sign-off will.
source $::env(FLOW_LIB_DIR)/rc.tcl
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_post_repair_timing.rpt

set overflow 0
if {[file exists $reports/congestion_post_repair_timing.rpt]} {
  set stream [open $reports/congestion_post_repair_timing.rpt]
  foreach {all amount} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
    incr overflow $amount
  }
  close $stream
}
utl::info FLW 960 "Global-route overflow after repair: $overflow."

estimate_parasitics -global_routing
source $::env(FLOW_LIB_DIR)/report.tcl
write_timing_summary $reports/timing_grt.txt

# ANTENNAS
# Repaired after detailed routing only: repair_antennas here left the database without
# global routes (EST-0005 after it, and detailed routing found none), and before the
# timing repair it stopped repair_design (EST-0104).
if {![grt::have_routes]} {
  utl::error FLW 961 "no global routes left for detailed routing"
}
