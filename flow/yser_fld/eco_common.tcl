# ECO SESSION SET-UP
# Sourced by timing_eco.tcl and eco_route.tcl: the libraries of the three sign-off corners,
# the database, the mode's constraints and the procedures that both use.
# LIBRARIES
# The three corners of sign-off, so that hold is repaired where it binds and setup is kept.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views $::env(RAKE_VIEWS)
define_corners slow typ fast
foreach corner {slow typ fast} \
    suffix {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} \
    io {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C} \
    sram {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$io.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $srams/${macro}_$sram.lib
  }
  read_liberty -corner $corner $views/rake_$corner.lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_LIB_DIR)/rc.tcl
# The routing layers and the global router's adjustments, set at the floorplan, are kept in
# the database; sourcing setup.tcl again gave the router a different Metal2 capacity.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report $::env(ECO_REPORT)

# EXTRACTION
# The kit's extraction rules, which sign-off's extraction also reads, give the routed nets
# their loads. Nets that a repair changes are estimated from their global routes.
source $::env(FLOW_LIB_DIR)/extract.tcl

proc read_extracted {file} {
  foreach corner {slow typ fast} {
    if {![file exists $file.$corner]} {
      utl::error FLW 990 "no extracted parasitics in $file.$corner"
    }
    read_spef -corner $corner $file.$corner
  }
}

proc extract_all {file} {
  extract_to $file
  read_extracted $file
}

proc report_state {label} {
  set stream [open $::env(ECO_REPORT) a]
  puts $stream $label
  close $stream
  sta::redirect_file_append_begin $::env(ECO_REPORT)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

# Nets whose wire has a step that is neither level nor upright.
proc skewed_nets {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {} && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          lappend found $net
          break
        }
        set last $point
      } elseif {$op != $::odb::dbWireDecoder_VIA && $op != $::odb::dbWireDecoder_TECH_VIA} {
        set last {}
      }
    }

  }
  return $found
}


# CLOCK WIRES
source $::env(YSER_FLD_DIR)/clock_lengths.tcl
