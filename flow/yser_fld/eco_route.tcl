# ROUTING AFTER A TIMING ECO
# The database that the timing_eco.tcl sessions repaired is routed again from scratch, in
# sessions of their own, chosen by ECO_ROUTE_STEP:
#   global  every signal net loses its wires; pin access, global routing and the antenna
#           repair on the global routes; writes ECO_IN back
#   detail  detailed routing of ECO_IN. With antennas left, it repairs them on the global
#           routes, writes ECO_IN back and leaves ECO_OUT unwritten, so that the next detail
#           session routes again; with none left (or after ECO_ROUNDS sessions), it fills,
#           reports on extracted parasitics and writes ECO_OUT.
# Routing only the changed nets beside the old wires broke off in the router's first pass
# (DRT-1010, slanted wires at SRAM pins on nets that the ECO had not touched). After an
# antenna repair whose reroute on the global grid left overflow, the router refused the
# guides (DRT-0352, congested guides), in that session and in one of its own: the repair
# now runs with -allow_congestion, as the global route does.
foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS FILL_CELLS ECO_REPORT ECO_ROUTE_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set"
  }
}
source $::env(YSER_FLD_DIR)/eco_common.tcl

if {$::env(ECO_ROUTE_STEP) eq "global"} {
  remove_fillers
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 981 "Signal nets whose wires are taken off: $cleared."
  # As in the flow's route step: pin access first, then the same congestion iterations.
  # Overflow that is left is reported and handed to the detailed router.
  pin_access
  global_route -congestion_report_file $::env(ECO_OUT).congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -allow_congestion -verbose
  set overflow 0
  if {[file exists $::env(ECO_OUT).congestion.rpt]} {
    set stream [open $::env(ECO_OUT).congestion.rpt]
    foreach {all amount} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
      incr overflow $amount
    }
    close $stream
  }
  utl::info FLW 983 "Global-route overflow before detailed routing: $overflow."
  # Diodes go in on the global routes, so that the first detailed route takes them.
  repair_antennas -ratio_margin 20 -iterations 3 -allow_congestion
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
  set_propagated_clock [all_clocks]
  extract_all $::env(ECO_OUT).spef
  report_state "$mode after routing (extracted)"
} else {
  utl::error FLW 985 "ECO_ROUTE_STEP is $::env(ECO_ROUTE_STEP), not global or detail"
}
