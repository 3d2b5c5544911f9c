# LAST ANTENNA REPAIR
# The flow's repair after detailed routing runs five rounds of diodes and routing; on
# yser_fld-route-18 and -19 the last rounds left one net each (a Metal2 ratio of 211 against
# 200 on yser_fld-route-19), since each round adds diodes only up to the bare limit. This
# step runs after the flow's route step, as an ECO on its database: it takes the fill out,
# repairs the nets that still break the rule with a 20% margin, routes them again, checks
# the whole design, and puts the fill back.
#   ANTENNA_IN   the routed database of the flow's route step
#   ANTENNA_OUT  the database that the final stage reads
#   ANTENNA_DRC  the router's violation report
foreach name {ANTENNA_IN ANTENNA_OUT ANTENNA_DRC FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 944 "$name is not set"
  }
}
read_db $::env(ANTENNA_IN)

set violations [check_antennas]
utl::info FLW 945 "Nets that break the antenna rule after the flow's route step: $violations."
if {$violations > 0} {
  remove_fillers
  set rounds 0
  while {$violations > 0 && $rounds < 3} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $::env(ANTENNA_DRC) -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    incr rounds
    utl::info FLW 946 "Antenna round $rounds: $violations nets break the rule."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
if {$violations > 0} {
  utl::error FLW 947 "$violations nets still break the antenna rule."
}
write_db $::env(ANTENNA_OUT)
