# ROUTING AFTER A TIMING ECO
# The database that the timing_eco.tcl sessions repaired is routed again in sessions of its
# own, chosen by ECO_ROUTE_STEP:
#   global  pin access and a global route of every net, so that the nets whose wires the
#           repair took off get guides; writes ECO_IN back
#   detail  detailed routing of ECO_IN, which keeps the wires of every net that still has
#           them. With antennas left, it repairs them, writes ECO_IN back and leaves ECO_OUT
#           unwritten, so that the next detail session routes again; with none left (or
#           after ECO_ROUNDS sessions), it fills, reports on extracted parasitics and writes
#           ECO_OUT.
# Only the changed nets are routed. An earlier version took every signal net's wires off,
# since the router had broken off on the changed nets alone (DRT-1010); the full reroute then
# lengthened the sample clock's hand-balanced trunks (skew 0.345 ns before, 0.921 ns after,
# yser_fld-signoff-3). The clock nets' lengths before and after are reported here.
foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS FILL_CELLS ECO_REPORT ECO_ROUTE_STEP ECO_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set"
  }
}
source $::env(YSER_FLD_DIR)/eco_common.tcl

if {$::env(ECO_ROUTE_STEP) eq "global"} {
  remove_fillers
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  utl::info FLW 981 "Signal nets without wires, to be routed: $unrouted."
  pin_access
  # The overflow is read from the router's own final table. The report file is written from
  # the database's stored congestion markers, which a route without overflow leaves as they
  # were, so it gave the 89 of the first full route on every pass.
  utl::teeStringBegin
  global_route -congestion_report_file $::env(ECO_OUT).congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -allow_congestion -verbose
  set route_log [utl::teeStringEnd]
  if {![regexp {Final congestion report:.*\nTotal +\d+ +\d+ +[\d.]+% +\d+ */ *\d+ */ *(\d+) *\n} $route_log all overflow]} {
    utl::error FLW 992 "no total overflow in the global router's final congestion report"
  }
  utl::info FLW 983 "Global-route overflow before detailed routing: $overflow."
  write_db $::env(ECO_IN)
} elseif {$::env(ECO_ROUTE_STEP) eq "detail"} {
  detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas]
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
  utl::info FLW 984 "Detailed route $round: $violations nets break the antenna rule."
  if {$violations > 0 && $round < $rounds} {
    repair_antennas -ratio_margin 20 -allow_congestion
    write_db $::env(ECO_IN)
    exit 0
  }
  if {$violations > 0} {
    utl::warn FLW 982 "$violations nets still break the antenna rule after the timing ECO."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  # The database is written before the extraction, which drops the router's patches
  # (Min_Area on Metal2 to Metal4 in a run that wrote it after).
  write_db $::env(ECO_OUT)
  compare_clock_lengths $::env(ECO_CLOCKS)
  set_propagated_clock [all_clocks]
  extract_all $::env(ECO_OUT).spef
  report_state "$mode after routing (extracted)"
} else {
  utl::error FLW 985 "ECO_ROUTE_STEP is $::env(ECO_ROUTE_STEP), not global or detail"
}
