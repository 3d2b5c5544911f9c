# DIODES AT THE RAKE'S OUTPUT BUFFERS
# The buffers that rake_buffers.tcl puts at the rake's long outputs took the strict antenna
# deck's two failing gates off the long wires, and two of the buffers became the failing
# gates themselves: rake_out_buf_pil_diff_i_1_ at ratio 387.9 and rake_out_buf_pil_sum_q_1_
# at 370.5 on Metal4 (own strict antenna check on yser_fld-eco-10), the same figure as the
# nor2 that pil_sum_q[1] had driven before (402). So the Metal4 that counts lies at the rake's
# pin, whose driver inside the rake joins it above Metal4, and not on the long wire; the
# router's check, which sees no antenna figure in the rake's abstract, cannot see it. Each
# buffer's input net therefore gets a diode at the rake's pin, in the first row of the
# rake's halo on the pin's side, so that the router joins it where that Metal4 is. Beside
# the buffers the rows were full: legalised next to them, 83 of 115 diodes landed more than
# 5 um away, up to 48 um, and a diode 22 um from its gate had been joined on Metal5 alone.
# The halo (route_pre.tcl) keeps cells out of a strip of four rows and 32 sites round the
# rake; its blockages are drawn again here with a band next to the rake left open, one row
# deep above and below it and 10.08 um wide beside it, and the diodes go on free sites of
# that band, set FIRM, so that no legaliser moves them.
#   ECO_IN   the routed database (5_route_eco3.odb)
#   ECO_OUT  the database with the diodes placed and the short nets' wires taken off, for
#            eco_route.tcl to route
#   GATE_ANTENNA_LIST  the gate pins over the strict antenna estimate (gate_antennas.py)
foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS ECO_REPORT ECO_CLOCKS GATE_ANTENNA_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 964 "$name is not set"
  }
}
source $::env(YSER_FLD_DIR)/eco_common.tcl
write_clock_lengths $::env(ECO_CLOCKS)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

remove_fillers
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width [$diode getWidth]
set rake [$block findInst u_rake]
if {$rake eq "NULL"} {
  utl::error FLW 965 "no instance u_rake"
}
set edge [$rake getBBox]

# HALO BAND
# Each halo blockage that touches the rake's edge is drawn again without the band next to it.
# Beside the rake the band is 10.08 um wide; above and below it ends at the top of the first
# row above the rake and at the bottom of the first row below it.
set band_x [expr {round(10.08 * $dbu)}]
set north_end {}
set south_end {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [$edge xMin] || [$box xMin] >= [$edge xMax]} {
    continue
  }
  if {[$box yMin] >= [$edge yMax] && ($north_end eq {} || [$box yMax] < $north_end)} {
    set north_end [$box yMax]
  }
  if {[$box yMax] <= [$edge yMin] && ($south_end eq {} || [$box yMin] > $south_end)} {
    set south_end [$box yMin]
  }
}
if {$north_end eq {} || $south_end eq {}} {
  utl::error FLW 971 "no row above or below the rake"
}
set redrawn 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x1 == [$edge xMin] && $y0 < [$edge yMax] && $y1 > [$edge yMin]} {
    set x1 [expr {$x1 - $band_x}]
  } elseif {$x0 == [$edge xMax] && $y0 < [$edge yMax] && $y1 > [$edge yMin]} {
    set x0 [expr {$x0 + $band_x}]
  } elseif {$y1 == [$edge yMin] && $x0 >= [$edge xMin] && $x1 <= [$edge xMax]} {
    set y1 $south_end
  } elseif {$y0 == [$edge yMax] && $x0 >= [$edge xMin] && $x1 <= [$edge xMax]} {
    set y0 $north_end
  } else {
    continue
  }
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  incr redrawn
}
if {$redrawn != 4} {
  utl::error FLW 970 "found $redrawn halo blockages at the rake's edges, not 4"
}

# The rows along the rake and the cells already in a band 40 um round it.
set margin [expr {40 * $dbu}]
set near {}
foreach inst [$block getInsts] {
  if {$inst eq $rake} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$edge xMin] - $margin && [$box xMin] < [$edge xMax] + $margin
      && [$box yMax] > [$edge yMin] - $margin && [$box yMin] < [$edge yMax] + $margin} {
    lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [$edge yMin] - $margin && [$box yMin] < [$edge yMax] + $margin} {
    lappend rows $row
  }
}

proc free {x0 y0 x1 y1} {
  foreach box $::near {
    lassign $box a b c d
    if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
      return 0
    }
  }
  return 1
}

# The row segment over x that holds y (dir 0), or the first wholly above (dir 1) or below
# (dir -1) the line y; rows are split round the macros.
proc row_at {x y dir} {
  set best NULL
  foreach row $::rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$dir == 0 && [$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
    if {$dir == 1 && [$box yMin] >= $y && ($best eq "NULL" || [$box yMin] < [[$best getBBox] yMin])} {
      set best $row
    }
    if {$dir == -1 && [$box yMax] <= $y && ($best eq "NULL" || [$box yMax] > [[$best getBBox] yMax])} {
      set best $row
    }
  }
  return $best
}

# A free site for the diode in ROW nearest x, at most 20 um either way.
proc site_in {row x {reach 20.0}} {
  set box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set index [expr {int(round(double($x - $origin) / $site))}]
  for {set step 0} {$step < $reach * $::dbu / $site} {incr step} {
    foreach try [list [expr {$index + $step}] [expr {$index - $step}]] {
      set x0 [expr {$origin + $try * $site}]
      set x1 [expr {$x0 + $::width}]
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && [free $x0 [$box yMin] $x1 [$box yMax]]} {
        return $x0
      }
    }
  }
  return {}
}

# The first free site for a diode at a pin (px, py) on a side of the rake: in the four rows
# nearest the pin beside an east or west pin, or the four rows outward from a north or south
# edge, each searched from the pin's place.
proc diode_site {side px py} {
  set edge $::edge
  set height 3780
  set candidates {}
  switch $side {
    east -
    west {
      set x [expr {$side eq "east" ? [$edge xMax] + 5 * $::dbu : [$edge xMin] - 5 * $::dbu}]
      foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set row [row_at $x [expr {$py + $k * $height}] 0]
        if {$row eq "NULL"} {
          continue
        }
        # The band's sites nearest the rake: its first free one from the edge outwards.
        set box [$row getBBox]
        set start [expr {$side eq "east" ? [$box xMin] : [$box xMax] - $::width}]
        set found [site_in $row $start 7.2]
        if {$found ne {} && ($side eq "east" ? $found + $::width <= [$edge xMax] + $::band_x : $found >= [$edge xMin] - $::band_x)} {
          return [list $row $found]
        }
      }
      return {}
    }
    north {
      set y [$edge yMax]
      foreach k {0} {
        set row [row_at $px $y 1]
        lappend candidates [list $row [expr {$px - $::width / 2}]]
        if {$row ne "NULL"} {
          set y [[$row getBBox] yMax]
        }
      }
    }
    south {
      set y [$edge yMin]
      foreach k {0} {
        set row [row_at $px $y -1]
        lappend candidates [list $row [expr {$px - $::width / 2}]]
        if {$row ne "NULL"} {
          set y [[$row getBBox] yMin]
        }
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate row x
    if {$row eq "NULL"} {
      continue
    }
    set found [site_in $row $x]
    if {$found ne {}} {
      return [list $row $found]
    }
  }
  return {}
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match rake_out_buf_* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  utl::error FLW 966 "no buffers at the rake's outputs (rake_out_buf_*)"
}
set placed 0
set worst 0
set changed {}
foreach buffer $buffers {
  set net [[$buffer findITerm A] getNet]
  set name [regsub {^rake_out_buf_} [$buffer getName] rake_out_diode_]
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set pin NULL
  foreach term [$net getITerms] {
    if {[$term getInst] eq $rake} {
      set pin $term
    }
  }
  if {$pin eq "NULL"} {
    utl::error FLW 967 "[$net getName] does not reach the rake"
  }
  lassign [centre [$pin getBBox]] px py
  set sides [list \
    [list [expr {$px - [$edge xMin]}] west] [list [expr {[$edge xMax] - $px}] east] \
    [list [expr {$py - [$edge yMin]}] south] [list [expr {[$edge yMax] - $py}] north]]
  set side [lindex [lsort -integer -index 0 $sides] 0 1]
  set found [diode_site $side $px $py]
  if {$found eq {}} {
    utl::error FLW 968 "no free site for a diode at the rake's pin [[$pin getMTerm] getName] ($side)"
  }
  lassign $found row x
  set y [[$row getBBox] yMin]
  set inst [odb::dbInst_create $block $diode $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $net
  lappend ::near [list $x $y [expr {$x + $width}] [[$row getBBox] yMax]]
  lassign [centre [$inst getBBox]] dx dy
  set worst [expr {max($worst, (abs($dx - $px) + abs($dy - $py)) / double($dbu))}]
  lappend changed $net
  incr placed
}
utl::info FLW 969 [format "Diodes at the rake's pins of its output buffers: %d of %d; farthest %.1f um from its pin." \
  $placed [llength $buffers] $worst]

# DIODES AT GATES OVER THE STRICT ESTIMATE
source $::env(YSER_FLD_DIR)/gate_diodes.tcl
check_placement

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(ECO_OUT)
