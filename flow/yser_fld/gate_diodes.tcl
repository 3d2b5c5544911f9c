# DIODES AT GATES OVER THE STRICT ESTIMATE
# gate_antennas.py estimates the strict antenna deck's ratio at every gate input pin of a
# routed database and lists those above three quarters of the Ant.b limit. Each listed pin
# gets a diode of its own on the free site nearest it, set FIRM, and its net is routed again
# so that the router joins the diode next to the gate. An SRAM pin's diode goes in the rows
# on the side of the pin's edge. A net that has a diode at the rake's pin keeps only that one.
#
# The diodes may land up to 25 um from their pins. The rows facing the SRAMs' pin edges
# begin beyond a keep-out of 2.2 um and a gap of part of a row (5.8 and 7.1 um from the
# edge), and there and in the buffer clusters west of the sample FIFO the nearest rows are
# full: on the second whole build's database after the third pass, 165 of 191 diodes landed
# within 10 um and the farthest 23.9 um away. Whether each diode protects its gate is judged
# by the estimate after the route.
#
# rake_diodes.tcl sources this file after its own diodes. Run on its own, on the routed
# database of an earlier round, it opens the session and writes ECO_OUT itself.
set alone [expr {![info exists changed]}]
if {$alone} {
  foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS ECO_REPORT GATE_ANTENNA_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 995 "$name is not set"
    }
  }
  source $::env(YSER_FLD_DIR)/eco_common.tcl
  remove_fillers
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set changed {}
  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

set reach [expr {25 * $dbu}]
set bin [expr {10 * $dbu}]
set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      dict lappend ::taken $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}
proc vacant {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::taken $i,$j]} {
        continue
      }
      foreach box [dict get $::taken $i,$j] {
        lassign $box a b c d
        if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
          return 0
        }
      }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set core_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend core_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getOrient]]
}

set stream [open $::env(GATE_ANTENNA_LIST)]
set listed {}
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed $line
  }
}
close $stream
set report [open $::env(ECO_REPORT) a]
puts $report "Diodes at gate pins over the strict antenna estimate ($::env(GATE_ANTENNA_LIST))"
puts $report [join {diode pin net estimate x y distance} "\t"]
set rake_nets $changed
set index 0
set gate_diodes 0
set farthest 0
foreach line $listed {
  lassign [split $line "\t"] inst_name pin_name ratio
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 992 "listed pin $inst_name/$pin_name is not in the design"
  }
  set term [$inst findITerm $pin_name]
  set net [$term getNet]
  if {[lsearch -exact $rake_nets $net] >= 0} {
    puts $report "-\t$inst_name/$pin_name\t[$net getName]\t$ratio\t-\t-\tdiode at the rake's pin"
    continue
  }
  while {[$block findInst gate_diode_$index] ne "NULL"} {
    incr index
  }
  set name gate_diode_$index
  lassign [centre [$term getBBox]] px py

  # An SRAM pin's side: the macro edge nearest the pin.
  set side {}
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set side [lindex [lsort -integer -index 0 [list \
      [list [expr {$px - [$macro xMin]}] west] [list [expr {[$macro xMax] - $px}] east] \
      [list [expr {$py - [$macro yMin]}] south] [list [expr {[$macro yMax] - $py}] north]]] 0 1]
  }

  set best {}
  foreach row $core_rows {
    lassign $row x0 y0 x1 y1 origin site orient
    set dy [expr {abs(($y0 + $y1) / 2 - $py)}]
    if {$dy > $reach || $x1 < $px - $reach || $x0 > $px + $reach} {
      continue
    }
    if {($side eq "south" && $y1 > [$macro yMin]) || ($side eq "north" && $y0 < [$macro yMax])} {
      continue
    }
    set first [expr {max($x0, $origin + (($px - $reach - $origin) / $site) * $site)}]
    for {set x [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]} \
        {$x + $width <= min($x1, $px + $reach + $width)} {incr x $site} {
      if {($side eq "west" && $x + $width > [$macro xMin]) || ($side eq "east" && $x < [$macro xMax])} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $px) + $dy}]
      if {($best eq {} || $distance < [lindex $best 0]) && [vacant $x $y0 [expr {$x + $width}] $y1]} {
        set best [list $distance $x $y0 $y1 $orient]
      }
    }
  }
  if {$best eq {} || [lindex $best 0] > $reach} {
    utl::error FLW 993 "no free site within 25 um of $inst_name/$pin_name"
  }
  lassign $best distance x y0 y1 orient
  set diode_inst [odb::dbInst_create $block $diode $name]
  $diode_inst setOrient $orient
  $diode_inst setLocation $x $y0
  $diode_inst setPlacementStatus FIRM
  [$diode_inst findITerm A] connect $net
  take $x $y0 [expr {$x + $width}] $y1
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
  set farthest [expr {max($farthest, $distance / double($dbu))}]
  incr gate_diodes
  puts $report [format "%s\t%s/%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $inst_name $pin_name [$net getName] \
    $ratio [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$distance / double($dbu)}]]
}
close $report
global_connect
utl::info FLW 994 [format "Diodes at gate pins over the strict antenna estimate: %d for %d listed pins; farthest %.2f um from its pin." \
  $gate_diodes [llength $listed] $farthest]

if {$alone} {
  check_placement
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(ECO_OUT)
}
