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

# The free sites nearest a point: rows within ROWS of it, REACH um to each side. Returns
# {x y orient} of the gap nearest the point that is wide enough, or {} if none is.
proc nearest_gap {x y width rows reach} {
  set block [ord::get_db_block]
  set best {}
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $rows * ([$box yMax] - [$box yMin])} {
      continue
    }
    set x0 [expr {max([$box xMin], $x - $reach * 1000)}]
    set x1 [expr {min([$box xMax], $x + $reach * 1000)}]
    set taken {}
    foreach inst [$block getInsts] {
      set ib [$inst getBBox]
      if {[$ib yMin] < [$box yMax] && [$ib yMax] > [$box yMin] && [$ib xMax] > $x0 && [$ib xMin] < $x1} {
        lappend taken [list [$ib xMin] [$ib xMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set bb [$blockage getBBox]
      if {[$bb yMin] < [$box yMax] && [$bb yMax] > [$box yMin] && [$bb xMax] > $x0 && [$bb xMin] < $x1} {
        lappend taken [list [$bb xMin] [$bb xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set free $x0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
      # the gap's left edge on the row's site grid
      set left [expr {$origin + (($free - $origin + $site - 1) / $site) * $site}]
      if {[lindex $span 0] - $left >= $width} {
        set at [expr {min(max($left, $x - $width / 2), [lindex $span 0] - $width)}]
        set at [expr {$origin + (($at - $origin) / $site) * $site}]
        if {$at < $left} {
          set at $left
        }
        set distance [expr {abs($at - $x) + abs([$box yMin] - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $at [$box yMin] [$row getOrient]]
          set best_distance $distance
        }
      }
      set free [expr {max($free, [lindex $span 1])}]
    }
  }
  return $best
}

# A diode beside each gate that the report names, and the net's wires taken off.
proc place_gate_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  check_antennas -report_file $report
  set stream [open $report]
  set net ""
  set pin ""
  set failing {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $failing [list $net $pin]] < 0} {
      lappend failing [list $net $pin]
    }
  }
  close $stream
  global_route -start_incremental
  set placed 0
  foreach item $failing {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::warn FLW 949 "no net $net_name or instance of $pin_name"
      continue
    }
    set box [$inst getBBox]
    # Nearest within three rows and 25 um; in the densest rows within eight rows and 60 um.
    foreach {rows reach} {3 25 8 60} {
      set gap [nearest_gap [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$master getWidth] $rows $reach]
      if {$gap ne {}} {
        break
      }
    }
    if {$gap eq {}} {
      utl::warn FLW 950 "no free sites near $pin_name"
      continue
    }
    set diode [odb::dbInst_create $block $master gate_diode_$placed]
    $diode setOrient [lindex $gap 2]
    $diode setLocation [lindex $gap 0] [lindex $gap 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 951 "Diode beside $pin_name at [expr {[lindex $gap 0] / 1000.0}] [expr {[lindex $gap 1] / 1000.0}] um."
    incr placed
  }
  global_connect
  # The detailed placer keeps its own map of the rows from its last call (the repair's
  # legalization), so the fill went over two such diodes (DPL-0005); a legalization with
  # every cell locked renews the map and moves nothing.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The changed nets get new guides that reach their diodes.
  global_route -end_incremental -allow_congestion
  return $placed
}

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
  # A net left over gets a diode on the free sites nearest each of its failing gates, and is
  # routed again. On yser_fld-route-25 the repair's diodes were legalized 34 to 50 um from a
  # FIFO store's D pin in the dense store rows, and the router joined them on Metal3, above
  # the gate's 220 um Metal2 run (ratio 210.95, and 763.85 on another net, three rounds).
  set rounds 0
  while {$violations > 0 && $rounds < 2} {
    set placed [place_gate_diodes $::env(ANTENNA_OUT).report]
    detailed_route -output_drc $::env(ANTENNA_DRC) -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    incr rounds
    utl::info FLW 948 "Diodes beside failing gates, round $rounds: $placed placed; $violations nets break the rule."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
if {$violations > 0} {
  utl::error FLW 947 "$violations nets still break the antenna rule."
}
write_db $::env(ANTENNA_OUT)
