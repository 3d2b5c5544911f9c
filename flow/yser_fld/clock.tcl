set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The late arrival at the slow corner, where the tree is balanced.
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "CLK" && [$master findMTerm SCD] ne "NULL") || $pin eq "GATE_N"}]
}

# Nets of a tree below root_net, through buffers, the sample islands' root muxes from their
# trunk input and, with gates set, through clock gates.
proc tree_nets {root_net gates} {
  set nets [list $root_net]
  set seen [dict create [$root_net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
          || ([string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0")} {
        set output [[$inst findITerm X] getNet]
      } elseif {$gates && [string match sg13g2_slgcp_* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] 1
        lappend nets $output
      }
    }
  }
  return $nets
}

# Leaf nets (those that reach register clock pins) with the mean late arrival of their sinks.
proc leaf_arrivals {nets} {
  set leaves {}
  foreach net $nets {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        set total [expr {$total + [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
        incr count
      }
    }
    if {$count > 0} {
      lappend leaves [list $net [expr {$total / $count}] $count]
    }
  }
  return $leaves
}

# A leaf net that feeds no further tree cell, so that a delay ahead of its driver moves
# only its own registers.
proc pure_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
        || [string match sg13g2_slgcp_* $master] || [string match sg13g2_mux2_* $master]} {
      return 0
    }
  }
  return 1
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds
# the nearest leaf buffer of the register tree, so that it sits at the registers' level. A
# feed that already drives eight pins is passed over: two banks on one feed gave it nine
# (clknet_7_13__leaf, yser_fld-signoff-6).
set core_root [$block findNet clk_core_root]
if {$core_root eq "NULL"} {
  utl::error FLW 932 "no net clk_core_root"
}
set core_leaves [leaf_arrivals [tree_nets $core_root 0]]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach entry $::macro_clock_pins {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "rake"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  lassign [center $iterm] x y
  set best ""
  set best_distance 1e18
  foreach leaf $core_leaves {
    set driver [[lindex $leaf 0] getFirstOutput]
    set feed [[[$driver getInst] findITerm A] getNet]
    set loads [llength [lmap load [$feed getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
    lassign [center [$driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && $loads < 8} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$name"]
  set clock_net [odb::dbNet_create $block "clk_sram_$name"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 934 "$name/$pin: own buffer fed like [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away."
}

# LEAF BALANCE
# The tree builder leaves some leaf nets early: the capture gates' branches, which it
# clocks from a shallow tree of their own, and the sample clock's near island. A delay
# cell ahead of an early leaf's driver brings it up to the band below the target, in a
# few passes with the timing updated between them.
# Registers that hang on a net of the tree's inner levels move to a leaf buffer of their
# own, which can then be balanced like the others. A register of an ungated inner net first
# joins the nearest ungated leaf within reach that has room below the fanout limit: a lone
# register in the full channel between two SRAM rows got a buffer that legalising put
# 540 um away, and its clock pin read 191 ps of slew at typical against 150
# (u_smp_buf.select_e1[5], yser_fld-signoff-17), where a leaf buffer stood 70 um from it.
proc split_mixed_nets {root_net gates label reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set ungated [dict create]
  set hosts {}
  foreach net [tree_nets $root_net 0] {
    dict set ungated [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [pure_leaf $net]
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend hosts [list $net [center [$driver getInst]]]
    }
  }
  set split 0
  set joined 0
  foreach net [tree_nets $root_net $gates] {
    if {[pure_leaf $net]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {![is_register_clock $iterm]} {
        continue
      }
      set best ""
      if {[dict exists $ungated [$net getName]]} {
        lassign [center [$iterm getInst]] x y
        set best_distance $reach
        foreach host $hosts {
          lassign $host host_net host_center
          set distance [expr {abs([lindex $host_center 0] - $x) + abs([lindex $host_center 1] - $y)}]
          if {$distance < $best_distance && [llength [$host_net getITerms]] < 9} {
            set best $host_net
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr joined
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_${label}_split_$split"]
    set leaf [odb::dbNet_create $block "clknet_${label}_split_$split"]
    $leaf setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [center [$iterm getInst]] register_x register_y
      incr x $register_x
      incr y $register_y
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  if {$split + $joined > 0} {
    estimate_parasitics -placement
  }
  utl::info FLW 941 "$label: $joined registers of inner nets joined a leaf near them; $split inner nets gave the rest a leaf buffer."
}

# After legalising, the farthest register of each leaf buffer that split_mixed_nets made.
proc report_split_reach {} {
  set block [ord::get_db_block]
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*_split_* [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[is_register_clock $iterm]} {
        lassign [center [$iterm getInst]] register_x register_y
        set distance [expr {(abs($register_x - $x) + abs($register_y - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance > $worst} {
          set worst $distance
          set worst_name [$inst getName]
        }
      }
    }
  }
  utl::info FLW 996 [format "Split leaf buffers: farthest register %.1f um from its buffer (%s)." $worst $worst_name]
}

proc balance_leaves {root_net gates target band label} {
  set block [ord::get_db_block]
  set added 0
  set arrivals [lmap leaf [leaf_arrivals [tree_nets $root_net $gates]] {lindex $leaf 1}]
  utl::info FLW 939 [format "%s: leaf arrivals %.3f to %.3f ns before balancing." \
    $label [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set inserted 0
    foreach leaf [leaf_arrivals [tree_nets $root_net $gates]] {
      lassign $leaf net arrival count
      set gap [expr {$target - $band - $arrival}]
      if {$gap <= 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![pure_leaf $net] || !([string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master])} {
        continue
      }
      set input [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]
      set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
      set feed [[$inst findITerm $input] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkdly_${label}_$added"]
      set delayed [odb::dbNet_create $block "clkdly_${label}_${added}_x"]
      $delayed setSigType CLOCK
      [$inst findITerm $input] disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delayed
      [$inst findITerm $input] connect $delayed
      lassign [center $inst] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set arrivals [lmap leaf [leaf_arrivals [tree_nets $root_net $gates]] {lindex $leaf 1}]
  utl::info FLW 936 [format "%s: %d delay cells; leaf arrivals %.3f to %.3f ns, target %.3f." \
    $label $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

# LATE LEAVES
# A few registers can end on a leaf of their own far from its branch: in yser_fld-route-21
# three north of the rake hung on a leaf 1.1 mm from its parent, behind a long-wire buffer,
# 1.55 ns after the registers' mean at slow, which broke the port skew of shift mode.
# Registers of an ungated leaf later than the target by more than the band move to the
# nearest ungated leaf within reach that is near the target and has room below the fanout
# limit.
proc rehang_late_leaves {root_net target band reach label} {
  set block [ord::get_db_block]
  set leaves [leaf_arrivals [tree_nets $root_net 0]]
  set hosts {}
  foreach leaf $leaves {
    lassign $leaf net arrival count
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [pure_leaf $net] && abs($arrival - $target) <= $band / 2} {
      lappend hosts [list $net [center [$driver getInst]]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net arrival count
    if {$arrival - $target <= $band || ![pure_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![is_register_clock $iterm]} {
        continue
      }
      lassign [center [$iterm getInst]] x y
      set best ""
      set best_distance $reach
      foreach host $hosts {
        lassign $host host_net host_center
        set distance [expr {abs([lindex $host_center 0] - $x) + abs([lindex $host_center 1] - $y)}]
        if {$distance < $best_distance && [llength [$host_net getITerms]] < 9} {
          set best $host_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::warn FLW 957 "$label: no leaf near the target within reach of [[$iterm getInst] getName]."
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
  utl::info FLW 958 "$label: $moved registers of late leaves moved to leaves near the target."
}

# The core tree and the capture branches meet the registers' median; the sample tree
# meets its own latest leaf.
set leaf_reach [expr {round(100 * [$block getDbUnitsPerMicron])}]
split_mixed_nets $core_root 1 core $leaf_reach
set core_target [median [lmap leaf [leaf_arrivals [tree_nets $core_root 1]] {lindex $leaf 1}]]
balance_leaves $core_root 1 $core_target 0.10 core
rehang_late_leaves $core_root $core_target 0.50 [expr {round(200 * [$block getDbUnitsPerMicron])}] core

set sample_root [$block findNet clk_smp]
if {$sample_root eq "NULL"} {
  utl::error FLW 937 "no net clk_smp"
}
source $::env(YSER_FLD_DIR)/sample_tree.tcl
balance_sample_islands
split_mixed_nets $sample_root 0 sample $leaf_reach
set sample_arrivals [lmap leaf [leaf_arrivals [tree_nets $sample_root 0]] {lindex $leaf 1}]
balance_leaves $sample_root 0 [tcl::mathfunc::max {*}$sample_arrivals] 0.25 sample

# RAKE CLOCK
# The rake's registers sit behind its own tree, so its pin takes the clock from the tree
# net whose arrival, one buffer on, leaves the rake's registers at the top's median.
set latency_file $::env(RAKE_LATENCY_FILE)
set stream [open $latency_file]
lassign [gets $stream] clock rake_latency
close $stream
# The view's latency is nominal, and the top derates the block's arcs by 5% late.
set rake_target [expr {$core_target - 1.05 * $rake_latency}]
foreach entry $::macro_clock_pins {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "rake"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  lassign [center $iterm] x y
  set best $core_root
  set best_error 1e9
  foreach net [tree_nets $core_root 0] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      continue
    }
    lassign [center $driver_inst] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
    if {$distance > 600} {
      continue
    }
    # One buffer of about 0.15 ns, and about 0.1 ns for each 100 um of buffered wire.
    set arrival [expr {[late_arrival [get_pins [$driver_inst getName]/X]] + 0.15 + $distance * 0.001}]
    set error [expr {abs($arrival - $rake_target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_rake]
  set clock_net [odb::dbNet_create $block clk_rake]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement

  # Delay cells ahead of the buffer make up what no tree net near the pin gives.
  for {set count 0} {$count < 8} {incr count} {
    set gap [expr {$rake_target - [late_arrival [get_pins u_rake/clk_core]]}]
    if {$gap < 0.15} {
      break
    }
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkdly_rake_$count"]
    set delayed [odb::dbNet_create $block "clkdly_rake_${count}_x"]
    $delayed setSigType CLOCK
    set feed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    [$buffer findITerm A] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  utl::info FLW 938 [format "rake clock from %s: pin at %.3f ns against %.3f (median %.3f, rake %.3f)." \
    [$best getName] [late_arrival [get_pins u_rake/clk_core]] $rake_target $core_target $rake_latency]
}

# TEST CLOCK FEEDS
# In test mode each sample island and the SPI domain take clk_core at a mux of their own
# (sample_tree.tcl), fed so that their registers meet the core registers' mean, from which
# the tester's budgets count. The RTL's sample mux then drives only the islands' trunk
# inputs, which test mode does not select, so its A1 shares the nearest island's feed.
set core_mean [register_mean $core_root]
set sample_mux [$block findInst u_clk_sample_mux.u_cell]
lassign [center $sample_mux] x y
set nearest ""
foreach island {west east south_east} {
  lassign [center [$block findInst u_clk_sample_mux.u_cell_$island]] root_x root_y
  set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $island]
  }
}
foreach island {west east south_east} {
  set shared [expr {$island eq [lindex $nearest 1] ? [list [$sample_mux findITerm A1]] : {}}]
  feed_test_clock u_clk_sample_mux.u_cell_$island clk_smp_$island $core_mean $core_root $island $shared
}
feed_test_clock u_spi_sck_mux.u_cell clk_spi $core_mean $core_root spi

global_connect
detailed_placement
report_split_reach
estimate_parasitics -placement
foreach net {clk_smp_west clk_smp_east clk_smp_south_east clk_spi} {
  utl::info FLW 956 [format "%s: registers at %.3f ns in test mode, core registers' mean %.3f." \
    $net [test_mode_mean [$block findNet $net]] [register_mean $core_root]]
}
report_clock_latency > $::env(REPORTS_DIR)/clock_latency_tree.txt

# CONSTRAINTS ON THE TREE
# The constraints are read again with the tree built, so that they propagate the clocks
# and the flow's own scan_en budget counts from the registers' mean arrival, and the repair
# estimates wires as rc.tcl gives them.
set ::clock_tree_built 1
source $::env(FLOW_LIB_DIR)/rc.tcl

# REPAIR
# Shift-mode hold follows in a session of its own (shift_hold.tcl), since the port delays
# of one mode's constraints can't be replaced by another's in one session.
read_sdc $::env(YSER_FLD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
