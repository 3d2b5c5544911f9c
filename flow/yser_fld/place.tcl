set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.48
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CAPTURE CHANNELS
# Each bank's 64 capture flops stand in the two channel rows along its pin edge, each one
# beside the A_DOUT pin that it samples, so that the E1 to E2 path is a short wire. They
# stay fixed through placement; the AND-OR levels and ties follow them by connectivity.
# This runs before and after global placement, and places them only the first time.
set capture_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_smp_buf\.g_capture\\?\[([0-7])\\?\]\.capture\\?\[([0-9]+)\\?\]} \
      [$inst getName] -> bank bit]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      dict set capture_flops $bank $bit $inst
    }
  }
}

foreach bank [dict keys $capture_flops] {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master
        && [regexp "(^|\[./\])u_bank${bank}(\[./\]|$)" [$inst getName]]} {
      set macro $inst
    }
  }
  set box [$macro getBBox]
  set pin_edge [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]

  # The two rows nearest the pin edge that run along the whole strip.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set distance [expr {min(abs([$row_box yMin] - $pin_edge), abs([$row_box yMax] - $pin_edge))}]
      lappend rows [list $distance [$row_box yMin] [$row getOrient]]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 1]

  set row_end [list [$box xMin] [$box xMin]]
  set placed 0
  foreach bit [lsort -integer [dict keys [dict get $capture_flops $bank]]] {
    set flop [dict get $capture_flops $bank $bit]
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set width [[$flop getMaster] getWidth]
    set row [expr {$bit % 2}]
    set x [expr {max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [lindex $row_end $row])}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + [to_dbu $site_width] - 1) / [to_dbu $site_width]) * [to_dbu $site_width]}]
    lassign [lindex $rows $row] distance y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lset row_end $row [expr {$x + $width}]
    incr placed
  }
  utl::info FLW 905 "Bank $bank: $placed capture flops along its pins."
}

# SUPPLY
# Buffers that timing-driven placement adds join no supply net by themselves.
global_connect

