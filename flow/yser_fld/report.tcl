source $::env(FLOW_LIB_DIR)/report.tcl

# SUPPLY
global_connect

# PLACED TIMING
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/timing_placed.txt
write_cell_count $::env(REPORTS_DIR)/cells_placed.txt

# READ PIPELINE
# E2 to E3: a capture flop through the AND-OR tree to the read register beside the rake.
report_checks -path_delay max -corner slow -format full_clock_expanded \
  -from [get_cells {u_smp_buf.g_capture*.capture*}] -to [get_cells {u_smp_buf.rd_data*}] \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/e2_e3_placed.txt

# BAND CONGESTION
# A global route of the placed cells, kept in memory only, for the overflow in the
# channels and the gap. The routing setup also gives the gap's box.
source $::env(YSER_FLD_DIR)/setup.tcl
set congestion $::env(REPORTS_DIR)/congestion_placed.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getBBox]
  }
}
set band [list [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]]
set band [lmap value $band {expr {double($value) / $dbu}}]

set overflow {total 0 band 0 gap 0}
if {[file exists $congestion]} {
  set stream [open $congestion]
  set text [read $stream]
  close $stream
  foreach {all amount x y} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
    dict incr overflow total $amount
    lassign $band x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr overflow band $amount
      if {[llength $gap] == 4 && $x >= [lindex $gap 0] && $x < [lindex $gap 2]} {
        dict incr overflow gap $amount
      }
    }
  }
}
set stream [open $::env(REPORTS_DIR)/band_overflow_placed.txt w]
puts $stream "band_um [format {%.2f %.2f %.2f %.2f} {*}$band]"
puts $stream "gap_um [format {%.2f %.2f %.2f %.2f} {*}$gap]"
dict for {area amount} $overflow {
  puts $stream "overflow_$area $amount"
}
close $stream
utl::info FLW 906 "Global-route overflow: [dict get $overflow total], in the band [dict get $overflow band], in the gap [dict get $overflow gap]."
