# ROUTING LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 carry the pin access, so they keep the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The gap between the bank columns holds few cells, so its Metal2 keeps a smaller reserve
# for pin access and carries the read and write buses with Metal4.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$inst isPlaced]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] == 8} {
  set dbu [$block getDbUnitsPerMicron]
  set band_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
  set band_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
  set middle [expr {([tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]) / 2}]
  set gap_left [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box xMax] <= $middle ? [$box xMax] : 0}}]]
  set gap_right [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box xMin] >= $middle ? [$box xMin] : 1e12}}]]
  # The region covers whole gcells (15 Metal2 pitches from the die's corner). One that began
  # inside the gcell column under the banks' edge took 15% off a capacity of zero, which
  # wrapped to 65534 (106 GRT-0114 warnings at yser_fld-route-21's placement).
  set gcell [expr {15 * [[[ord::get_db_tech] findLayer Metal2] getPitch]}]
  set die [$block getDieArea]
  set inward [list \
    [expr {[$die xMin] + int(ceil(double($gap_left - [$die xMin]) / $gcell)) * $gcell}] \
    [expr {[$die yMin] + int(ceil(double($band_bottom - [$die yMin]) / $gcell)) * $gcell}] \
    [expr {[$die xMin] + int(floor(double($gap_right - [$die xMin]) / $gcell)) * $gcell}] \
    [expr {[$die yMin] + int(floor(double($band_top - [$die yMin]) / $gcell)) * $gcell}]]
  set gap [lmap value $inward {expr {double($value) / $dbu}}]
  set_global_routing_region_adjustment $gap -layer Metal2 -adjustment 0.15
}
