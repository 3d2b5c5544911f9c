# BUFFERS AT THE RAKE'S OUTPUTS
# The rake's outputs leave its edge from a buf_4 or smaller, and the longest cross the core
# to the combiner, the demodulator's read-back mux and the pilot path: 98 of its 188 outputs
# spanned more than 200 um on yser_fld-eco-9, up to 1,069 um (ds_sector[2]). Two faults came
# of that:
#   - Flat timing. The rake's timing view gives its pin the slew of a lumped load, 0.637 ns
#     into 0.522 pF at slow, where flat timing has the rake's buf_4 drive that wire and reads
#     0.36 ns more at the first gate (u_rake/ds_sector[0] to u_combiner.in_i0[0], -0.035 ns,
#     own flat timing check on yser_fld-eco-9). The top's own repair times the view and saw
#     no miss.
#   - Antennas. The rake's abstract has no antenna figures, so a gate on such a net was
#     guarded only by the edge diode that route_pre.tcl placed beside it. Legalised in the
#     crowded strip, 197 of 366 diodes stood more than 10 um from their gates, and one nor2 on
#     pil_sum_q[1] read a Metal4 ratio of 402 in the strict antenna deck, its diode 22 um away
#     and joined on Metal5 only.
# A buffer of the top's own just outside the rake's halo, at the pin's side, takes each such
# net: the rake's pin then drives one buffer input over a short wire, which its view times
# truly, and every gate on the long wire is driven from a diffusion that joins it on Metal1,
# which the router's antenna check and repair see.
#   ECO_IN   the routed database (5_route_ant.odb)
#   ECO_OUT  the database with the buffers placed and the changed nets' wires taken off, for
#            eco_route.tcl to route
# Settings: RAKE_BUFFER_SPAN (um, default 100): a net whose farthest load lies further from
# the rake's pin, in x plus y, gets a buffer; sg13g2_buf_8 past RAKE_BUFFER_WIDE (um, default
# 500), sg13g2_buf_4 below it.
foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS ECO_REPORT ECO_CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
source $::env(YSER_FLD_DIR)/eco_common.tcl
write_clock_lengths $::env(ECO_CLOCKS)

set span [expr {[info exists ::env(RAKE_BUFFER_SPAN)] ? $::env(RAKE_BUFFER_SPAN) : 100.0}]
set wide [expr {[info exists ::env(RAKE_BUFFER_WIDE)] ? $::env(RAKE_BUFFER_WIDE) : 500.0}]
set dbu [$block getDbUnitsPerMicron]
# Outside the rake's halo of 32 sites and four rows (route_pre.tcl), with a few um to spare.
set clear_x [expr {round((32 * 0.48 + 4.0) * $dbu)}]
set clear_y [expr {round((4 * 3.78 + 4.0) * $dbu)}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

remove_fillers
set rake [$block findInst u_rake]
if {$rake eq "NULL"} {
  utl::error FLW 961 "no instance u_rake"
}
set edge [$rake getBBox]
set added 0
set changed {}
set spans {}
foreach iterm [$rake getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isOutputSignal]} {
    continue
  }
  lassign [centre [$iterm getBBox]] px py
  set far 0
  foreach sink [$net getITerms] {
    if {[$sink getInst] eq $rake} {
      continue
    }
    lassign [centre [$sink getBBox]] x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
  }
  set far [expr {$far / double($dbu)}]
  if {$far <= $span} {
    continue
  }
  # The pin's side: the nearest edge of the rake.
  set sides [list \
    [list [expr {$px - [$edge xMin]}] [expr {[$edge xMin] - $clear_x}] $py] \
    [list [expr {[$edge xMax] - $px}] [expr {[$edge xMax] + $clear_x}] $py] \
    [list [expr {$py - [$edge yMin]}] $px [expr {[$edge yMin] - $clear_y}]] \
    [list [expr {[$edge yMax] - $py}] $px [expr {[$edge yMax] + $clear_y}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
  set master [expr {$far > $wide ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set name rake_out_buf_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set short [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $net
  lappend spans $far
  incr added
}
utl::info FLW 962 [format "Buffers at the rake's outputs: %d of them, for loads up to %.0f um from the pin." \
  $added [tcl::mathfunc::max 0 {*}$spans]]

# Only the new buffers move: every other placed cell is held while they are legalised.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match rake_out_buf_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Distance of each buffer from its rake pin after legalising.
set worst 0
foreach inst [$block getInsts] {
  if {![string match rake_out_buf_* [$inst getName]]} {
    continue
  }
  set short [[$inst findITerm A] getNet]
  foreach term [$short getITerms] {
    if {[$term getInst] eq $rake} {
      lassign [centre [$term getBBox]] px py
      lassign [centre [$inst getBBox]] x y
      set worst [expr {max($worst, (abs($x - $px) + abs($y - $py)) / double($dbu))}]
    }
  }
}
utl::info FLW 963 [format "Farthest buffer from its rake pin after legalising: %.1f um." $worst]

# The long nets now start at a buffer: their wires come off, so that eco_route.tcl routes
# them and the short nets afresh.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(ECO_OUT)
