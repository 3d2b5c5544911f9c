source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(YSER_FLD_DIR)/pads.tcl
source $::env(YSER_FLD_DIR)/islands.tcl

# Chain i runs from smp_data[i] through the rake's chain i, then through a quarter of the
# top's flops of each clock branch, and leaves on sym_data[i] through the test-mode mux.
# A lock-up latch, open while its launching clock is low, stands at each change of branch,
# so that a late capture clock never takes the next bit. It runs once, after global
# placement, when the cells have locations.

proc place_beside {inst reference} {
  lassign [cell_center $reference] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A scan output mux stands at the core's edge by its pad. Beside the chain's end, in the
# west, it drew the functional symbol path out and back across the core, 0.5 to 0.8 ns over
# the output budget at global route, while the chain's last leg has the shift budget.
proc place_by_pad {inst pad} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  lassign [cell_center $pad] x y
  $inst setLocation [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set chains 4
if {[$block findInst scan_out_mux_0] ne "NULL"} {
  utl::info FLW 923 "Scan chains are stitched already."
  return
}

# CLOCK BRANCHES
# Flops are grouped by the net on their clock pin before the tree is built: the core
# tree, each capture gate's branch, the sample and the SPI clock muxes.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rake"} {
    set rake $inst
  }
}
set rake_clock [[$rake findITerm clk_core] getNet]
set branches {}
foreach inst [scan_cells] {
  dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
}

# North to south, ending in the sample domain beside the symbol pads.
proc branch_rank {name} {
  switch -glob -- $name {
    clk_spi* { return 0 }
    *u_capture_gate* { return 2 }
    clk_smp* { return 3 }
    default { return 1 }
  }
}
set order [lsort -command {apply {{a b} {
  set rank [expr {[branch_rank $a] - [branch_rank $b]}]
  expr {$rank != 0 ? $rank : [string compare $a $b]}
}}} [dict keys $branches]]
foreach name $order {
  utl::info FLW 924 "Clock branch $name: [llength [dict get $branches $name]] flops."
}

# CHAIN ORDER
# Each branch splits into four strips of equal count from west to east.
set members [lrepeat $chains {}]
foreach name $order {
  set by_x [lsort -real -index 1 [lmap inst [dict get $branches $name] {
    list $inst {*}[cell_center $inst]
  }]]
  set total [llength $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lmap item [lrange $by_x $first $last] {lindex $item 0}]
    lset members $chain [concat [lindex $members $chain] [serpentine $strip down]]
  }
}

# STITCH
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set test_mode [pad_core_net test_mode p2c]
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set cells [lindex $members $chain]

  # A chain never ends on a synchronizer's first stage, since that output would reach the
  # scan port through a crossing.
  for {set index [expr {[llength $cells] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *.meta* [[lindex $cells $index] getName]]} {
      break
    }
  }
  set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]

  set rake_out [$rake findITerm "scan_out\[$chain\]"]
  if {[$rake_out getNet] eq "NULL"} {
    $rake_out connect [odb::dbNet_create $block "rake_scan_out_$chain"]
  }
  set previous [$rake_out getNet]
  set previous_clock $rake_clock
  set previous_inst $rake_out
  set chain_latches 0

  foreach inst $cells {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$chain_latches"]
      set latch_q [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
      set latch_reset [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_reset_b"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$tie findITerm L_HI] connect $latch_reset
      [$latch findITerm RESET_B] connect $latch_reset
      [$latch findITerm Q] connect $latch_q
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      set previous $latch_q
      incr chain_latches
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # SCAN OUTPUT
  # The RTL drives 0 on sym_data[i] in test mode; the mux puts the chain there instead.
  set pad_net [pad_core_net "sym_data\[$chain\]" c2p]
  set pad_pin {}
  foreach iterm [$pad_net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_pin $iterm
    }
  }
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
  set mux_out [odb::dbNet_create $block "scan_out_mux_${chain}_x"]
  $pad_pin disconnect
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_out
  $pad_pin connect $mux_out
  place_by_pad $mux [$pad_pin getInst]

  incr latches $chain_latches
  utl::info FLW 925 "Scan chain $chain: rake chain $chain, then [llength $cells] flops and $chain_latches lock-up latches, [[lindex $cells 0] getName] to [[lindex $cells end] getName]."
}
utl::info FLW 926 "Stitched $chains chains with $latches lock-up latches."
global_connect
