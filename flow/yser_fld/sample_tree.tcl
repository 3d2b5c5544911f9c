# SAMPLE CLOCK TRUNKS
# clk_sample reaches its three islands by trunks of repeaters from the clock mux beside its
# pad, and the tree builder is given each island's net alone. An H-tree over all three
# spanned the core and left the sinks 3.4 to 4.8 ns after the pad.
proc sample_island_of {inst} {
  set name [$inst getName]
  foreach {island patterns} {
    west {u_smp_rx.* u_smp_fifo.* u_rst_sync_smp* u_rst_sync_rx.*}
    east {u_sym_tx.*}
    south_east {u_fb_tx.*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $island
      }
    }
  }
  return ""
}

proc build_sample_trunks {spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sample [$block findNet clk_smp]
  if {$sample eq "NULL"} {
    utl::error FLW 950 "no net clk_smp"
  }
  set source [[$sample getFirstOutput] getBBox]
  set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
  set source_y [expr {([$source yMin] + [$source yMax]) / 2}]

  # Loads by island; another load goes to the island whose centroid is nearest.
  set loads {}
  set others {}
  foreach iterm [$sample getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set island [sample_island_of [$iterm getInst]]
    if {$island eq ""} {
      lappend others $iterm
    } else {
      dict lappend loads $island $iterm
    }
  }
  set centroids {}
  dict for {island iterms} $loads {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set centroids $island [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  }
  foreach iterm $others {
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance 1e18
    dict for {island point} $centroids {
      lassign $point x y
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best $island
        set best_distance $distance
      }
    }
    dict lappend loads $best $iterm
  }

  set root_master [[ord::get_db] findMaster sg13g2_buf_16]
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
  set nets {}
  dict for {island iterms} $loads {
    lassign [dict get $centroids $island] x y
    set island_net [odb::dbNet_create $block "clk_smp_$island"]
    $island_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $island_net
    }
    set root [odb::dbInst_create $block $root_master "clkbuf_smp_$island"]
    [$root findITerm X] connect $island_net
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # Repeaters along an L from the mux, first across, then up or down.
    set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set count [expr {int($length / ($spacing_um * $dbu))}]
    set feed $sample
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$length * $index / ($count + 1)}]
      set run_x [expr {abs($x - $source_x)}]
      if {$along <= $run_x} {
        set point_x [expr {$source_x + ($x > $source_x ? $along : -$along)}]
        set point_y $source_y
      } else {
        set point_x $x
        set point_y [expr {$source_y + ($y > $source_y ? 1 : -1) * ($along - $run_x)}]
      }
      set repeater [odb::dbInst_create $block $repeater_master "clkbuf_smp_${island}_trunk_$index"]
      set trunk_net [odb::dbNet_create $block "clk_smp_${island}_trunk_$index"]
      $trunk_net setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $trunk_net
      $repeater setLocation [expr {int($point_x)}] [expr {int($point_y)}]
      $repeater setPlacementStatus PLACED
      set feed $trunk_net
    }
    [$root findITerm A] connect $feed
    lappend nets [$island_net getName]
    utl::info FLW 951 [format "clk_sample %s: %d sinks, trunk of %d repeaters over %.0f um." \
      $island [llength $iterms] $count [expr {$length / double($dbu)}]]
  }
  return $nets
}

# ISLAND BALANCE
# The near island's root waits behind delay cells until its registers' mean arrival meets
# the farthest island's.
proc balance_sample_islands {} {
  set block [ord::get_db_block]
  set means {}
  foreach island {west east south_east} {
    set net [$block findNet "clk_smp_$island"]
    if {$net eq "NULL"} {
      continue
    }
    set arrivals [lmap leaf [leaf_arrivals [tree_nets $net 0]] {lindex $leaf 1}]
    dict set means $island [expr {[tcl::mathfunc::max {*}$arrivals]}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {island latest} $means {
    set root [$block findInst "clkbuf_smp_$island"]
    for {set count 0} {$count < 8} {incr count} {
      set arrivals [lmap leaf [leaf_arrivals [tree_nets [$block findNet "clk_smp_$island"] 0]] {lindex $leaf 1}]
      set gap [expr {$target - [tcl::mathfunc::max {*}$arrivals]}]
      if {$gap < 0.15} {
        break
      }
      set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkdly_smp_${island}_$count"]
      set delayed [odb::dbNet_create $block "clkdly_smp_${island}_${count}_x"]
      $delayed setSigType CLOCK
      set feed [[$root findITerm A] getNet]
      [$root findITerm A] disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delayed
      [$root findITerm A] connect $delayed
      lassign [center $root] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      estimate_parasitics -placement
    }
    set arrivals [lmap leaf [leaf_arrivals [tree_nets [$block findNet "clk_smp_$island"] 0]] {lindex $leaf 1}]
    utl::info FLW 952 [format "clk_sample %s: latest leaf %.3f ns before, %.3f after, against %.3f." \
      $island $latest [tcl::mathfunc::max {*}$arrivals] $target]
  }
}
