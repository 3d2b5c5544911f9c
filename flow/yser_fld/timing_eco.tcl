# TIMING ECO ON THE ROUTED TOP
# The flow repairs timing on global-route estimates, before detailed routing and its antenna
# diodes. On the routed top the extracted loads of long nets were up to three times the
# estimates, and setup, recovery and hold missed at sign-off (yser_fld-signoff-1). This step
# repairs on the routed database with its own extraction, one mode a session:
#   ECO_MODE  func: slew, capacitance, setup and hold; shift: hold only
#   ECO_IN    the database to repair
#   ECO_OUT   the database written
#   ECO_SDC, RAKE_VIEWS, DONT_USE_CELLS, HOLD_SLACK_MARGIN, FILL_CELLS, ECO_REPORT
# Cells that were placed stay where they are; only new and resized cells move. Nets that the
# first session changed have no wires in the second: they keep their estimates on global
# routes, and the routed nets take the extracted loads.
foreach name {ECO_MODE ECO_IN ECO_OUT ECO_SDC RAKE_VIEWS DONT_USE_CELLS HOLD_SLACK_MARGIN FILL_CELLS ECO_REPORT ECO_CLOCKS ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set"
  }
}

source $::env(YSER_FLD_DIR)/eco_common.tcl
if {$mode eq "func"} {
  write_clock_lengths $::env(ECO_CLOCKS)
}

# STATE BEFORE THE ECO
# Each signal net's pins before the repair, by name: a net whose pins change loses its wires.
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# Each placed cell's master and place before the repair, by name: a cell that keeps both
# stays put. The resizer legalises each buffer that it adds at once, and may shift a
# neighbour by a site or two; such a cell counts as moved, and its nets are routed again.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [cell_state $inst]
  }
}
# CONSTANT NET TREE
# test_mode is constant in both modes, so the resizer leaves its net alone, while sign-off
# judges its slew all the same (3.6 ns at its pad and 4.6 ns at the far gates at slow, on
# yser_fld-signoff-1). A buffer beside the pad drives a tree of buffers, each amid the loads
# that it takes, with at most eight loads a buffer, split by halves of the wider side.
proc split_groups {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $wide $loads]
  set first [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first / $count}]
  concat [split_groups [lrange $loads 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $loads $cut end] [expr {$count - $first}]]
}

proc drive_loads {net loads master prefix} {
  set block [ord::get_db_block]
  if {[llength $loads] <= 8} {
    foreach load $loads {
      set term [lindex $load 2]
      $term disconnect
      $term connect $net
    }
    return 0
  }
  set count [expr {min(8, ([llength $loads] + 7) / 8)}]
  set added 0
  set index 0
  foreach group [split_groups $loads $count] {
    if {[llength $group] == 0} {
      continue
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr added [expr {1 + [drive_loads $branch $group $master $name]}]
    incr index
  }
  return $added
}

proc buffer_constant_net {port_pad} {
  set block [ord::get_db_block]
  set pad [$block findInst $port_pad]
  set net [[$pad findITerm p2c] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $pad} {
      set box [[$term getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
    }
  }
  if {[llength $loads] <= 8} {
    return
  }
  # The root buffer stands at the core's edge nearest the pad.
  set core [$block getCoreArea]
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 20000), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 20000), [$core yMax] - 20000)}]
  set name [$net getName]_root
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set trunk [odb::dbNet_create $block ${name}_net]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $net
  [$root findITerm X] connect $trunk
  set added [drive_loads $trunk $loads sg13g2_buf_8 [$net getName]_tree]
  utl::info FLW 975 "[$net getName]: [llength $loads] loads now behind a root buffer and $added tree buffers."
}

# CLOCK ROOT FANOUT
# The tree builder hung all sixteen leaf buffers of spi_sck on its root buffer, twice the
# Liberty fanout limit of 8. Two buffers, each placed amid the eight leaves nearest it, take
# them over; both halves gain the same stage, so the tree stays balanced.
proc split_root {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    return
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [[$term getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] [$term getInst]]
    }
  }
  if {[llength $loads] <= 8} {
    return
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {([llength $loads] + 1) / 2}]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] index {0 1} {
    set x 0
    set y 0
    foreach load $part {
      set x [expr {$x + [lindex [[lindex $load 1] getLocation] 0]}]
      set y [expr {$y + [lindex [[lindex $load 1] getLocation] 1]}]
    }
    # The buffer goes amid its loads; legalisation then finds it a site.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${root}_split_$index]
    set branch [odb::dbNet_create $block [$net getName]_split_$index]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $part {
      set term [[lindex $load 1] findITerm A]
      $term disconnect
      $term connect $branch
    }
  }
  utl::info FLW 974 "$root now drives two buffers for its [llength $loads] leaves."
}

# SRAM EDGE KEEP-OUT
# A row of cells 2.18 um above the deskew memory broke NW.b1 (132 markers, 1.8 um of p-well
# between the two n-wells, yser_fld-signoff-2), while rows 2.24 um from the other SRAMs
# passed, as did the cells beside the SRAMs' left and right edges. A hard blockage 2.2 um
# deep along the top and bottom of every SRAM takes the sites of any row that comes closer;
# the cells on them are legalised elsewhere. A first version with strips on all four sides
# moved 311 cells, clock buffers among them. Strips that ended at the SRAM's own x range left
# two markers at the deskew memory's top corners (yser_fld-signoff-3), so they run 2.2 um
# past both corners, as the floorplan's do. On a floorplan that has them, no cell is moved.
set evicted [dict create]
set keep_out 2.2
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set d [expr {round($keep_out * $dbu)}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  lappend strips [list [expr {$x0 - $d}] $y1 [expr {$x1 + $d}] [expr {$y1 + $d}]] \
    [list [expr {$x0 - $d}] [expr {$y0 - $d}] [expr {$x1 + $d}] $y0]
}
if {$mode eq "func"} {
  foreach strip $strips {
    odb::dbBlockage_create $block {*}$strip
  }
} else {
  set strips {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict set evicted [$inst getName] 1
      break
    }
  }
}
utl::info FLW 977 "Cells within $keep_out um of an SRAM, to be placed again: [dict size $evicted]."

# READ CAPTURE SKEW
# A bank's read path runs from its clock pin through the SRAM's 6.8 ns access at slow to its
# capture flops, whose gated branch the tree can clock earlier than the SRAM (2.27 against
# 3.96 ns for bank 6 in one run, -0.45 ns of setup), while the capture flops' own paths to
# the read register keep 2.7 ns and more, and the read's hold 2.5 ns. Delay cells ahead of a
# bank's capture gate move that slack to the read, one at a time while the read misses its
# target and the capture flops' paths and the read's hold keep a nanosecond.
proc worst_slack_of {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc skew_capture_gates {target most} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_smp_buf\.g_capture\\?\[([0-7])\\?\]\.u_capture_gate\.u_cell$} [$inst getName] -> bank]} {
      dict set gates $bank $inst
    }
  }
  if {[dict size $gates] != 8} {
    utl::error FLW 978 "found [dict size $gates] capture gates, not 8"
  }
  dict for {bank gate} $gates {
    set sram [get_cells u_smp_buf.u_bank$bank.u_macro]
    set captures [get_cells "u_smp_buf.g_capture?$bank?.capture*"]
    set before [worst_slack_of max -from $sram]
    set added 0
    while {$added < $most} {
      set read [worst_slack_of max -from $sram]
      if {$read >= $target} {
        break
      }
      set clock [$gate findITerm CLK]
      set net [$clock getNet]
      # The second pass finds the first pass's delay cells in place, so it numbers on.
      set index $added
      while {[$block findInst capture_skew_${bank}_$index] ne "NULL"} {
        incr index
      }
      set name capture_skew_${bank}_$index
      set delay [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect $net
      $clock disconnect
      $clock connect $delayed
      [$delay findITerm X] connect $delayed
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      if {[worst_slack_of max -from $captures] < 1.0 || [worst_slack_of min -from $sram] < 1.0} {
        $clock disconnect
        $clock connect $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        break
      }
      incr added
    }
    utl::info FLW 979 [format "Bank %d: %d delay cells ahead of its capture gate, read slack %.3f to %.3f ns." \
      $bank $added $before [worst_slack_of max -from $sram]]
  }
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
report_state "$mode before (extracted)"

# REPAIR
# ECO_REPAIR=size keeps every net as routed and only resizes cells, so that the extracted
# loads stay true through the repair: the pilot-filter ECO's buffering repair judged its new
# nets on estimates far lighter than their routes (+0.127 ns estimated, -3.209 ns routed,
# yser_fld-pilot-2).
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "full"}]
if {$repair ni {full size}} {
  utl::error FLW 968 "ECO_REPAIR is $repair, not full or size"
}
if {$mode eq "func" && $repair eq "full"} {
  # The reset bypass's nets are constant in both modes (test_mode 0 in func, rst_n 1 in
  # shift), so the resizer skips them, while sign-off holds their slew to the cells' limit.
  # With the islands placed apart, the NAND of test_mode and rst_n drove the west, north
  # and south-east reset multiplexers over 0.72 pF at 7.8 ns. test_mode is freed for this
  # repair alone.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  report_state "$mode after repair_design (mixed)"
  # Removing a buffer merges two nets, and the incremental global route then stopped on a net
  # that it had not routed (GRT-0013), so this repair only sizes, swaps, buffers and clones.
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal -verbose
} elseif {$mode eq "func"} {
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -verbose
}
# Shift takes a wider hold margin: the route after the last repair moved the FIFO pointer
# crossing's nets, and shift hold read -0.027 ns at sign-off where the repair had left
# +0.05 ns (yser_fld-signoff-6).
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$mode eq "shift" && [info exists ::env(SHIFT_HOLD_SLACK_MARGIN)]} {
  set hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_state "$mode after repair (mixed)"
# The skew and the split go in after the timing repair, which cannot follow new nets that
# are not its own until they are routed (EST-0104 when the skew came first); the shift
# session, the next pass and the final reports time the changed tree.
if {$mode eq "func"} {
  skew_capture_gates 0.15 4
}
split_root clkbuf_0_clk_spi
buffer_constant_net u_pad_test_mode.u_cell

write_db $::env(ECO_OUT).repaired.odb
set frozen {}
set moved [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set moved [$inst getName] 1
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [cell_state $inst] && ![dict exists $evicted $name]} {
    lappend frozen $inst
    $inst setPlacementStatus LOCKED
    dict unset moved $name
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [$inst getPlacementStatus]
}
utl::info FLW 972 "Placement status before legalising: $counts"
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of nets whose pins changed, or that reach a cell that moved, are taken off, so that
# the router joins them again.
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 973 "Nets whose wires are taken off for routing again: $rewired."

# ROUTING
# The incremental global route takes the new and moved nets. Detailed routing, which keeps
# the wires of the rest, runs in a session of its own (eco_route.tcl): in this one the router
# broke off on slanted wires (DRT-1010).
global_route -end_incremental -allow_congestion -congestion_report_file $::env(ECO_OUT).congestion.rpt
write_db $::env(ECO_OUT)
