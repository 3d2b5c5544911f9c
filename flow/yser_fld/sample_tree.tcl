# SAMPLE CLOCK TRUNKS
# clk_sample reaches its three islands by trunks of repeaters from the clock mux beside its
# pad, and the tree builder is given each island's net alone. An H-tree over all three
# spanned the core and left the sinks 3.4 to 4.8 ns after the pad.
# Each island's root is a copy of the RTL's clock mux: A0 takes the trunk, S test_mode, and
# A1 clk_core from a point of the core tree chosen by arrival after the tree. Through the
# trunk alone, test mode clocked the islands 2 ns after the core registers' mean
# (yser_fld-signoff-3).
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

# Repeater points along a path from the source. The router cannot cross the rake, whose
# abstract takes Metal1 to Metal5 over its whole outline: an L straight across it, with a
# repeater at each of its edges, left the router a 1.34 mm span that it took round the rake
# in 4.4 and 5.2 mm, and sign-off read a slew of 2.848 ns at the far repeater and the east
# islands 1 ns after the west one (yser_fld-signoff-8). The path is now the shortest of these
# that crosses no macro: the L across first, the L up or down first, and the paths that turn
# onto a level or a column 25 um outside a macro's side (the rake's halo is 15 um), as the
# south-east trunk does in the channel between the rake and the SRAM band. Where none of them
# is free, the L goes round each macro in its way. A repeater stands at each turn but the
# L's own, and the others are spaced evenly between them, at most the spacing apart.
proc macro_boxes {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
    }
  }
  return $boxes
}

# The first box that a segment of the path crosses, or "".
proc crossed_box {path boxes} {
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
        return $box
      }
    }
  }
  return ""
}

proc path_length {path} {
  set length 0
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# One pass over the path: the first segment that crosses a box, with both of its ends outside
# the box along the segment, is replaced by the way round the box. Returns the path unchanged
# when no segment crosses a box.
proc detour_once {path boxes} {
  for {set i 0} {$i < [llength $path] - 1} {incr i} {
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 name
      if {$ay == $by && $ay > $y0 && $ay < $y1 && min($ax, $bx) < $x0 && max($ax, $bx) > $x1} {
        set side [expr {$y1 - $ay <= $ay - $y0 ? $y1 : $y0}]
        set in [expr {$bx > $ax ? $x0 : $x1}]
        set out [expr {$bx > $ax ? $x1 : $x0}]
        set way [list [list $in $ay] [list $in $side] [list $out $side] [list $out $ay]]
      } elseif {$ax == $bx && $ax > $x0 && $ax < $x1 && min($ay, $by) < $y0 && max($ay, $by) > $y1} {
        set side [expr {$x1 - $ax <= $ax - $x0 ? $x1 : $x0}]
        set in [expr {$by > $ay ? $y0 : $y1}]
        set out [expr {$by > $ay ? $y1 : $y0}]
        set way [list [list $ax $in] [list $side $in] [list $side $out] [list $ax $out]]
      } else {
        continue
      }
      return [concat [lrange $path 0 $i] $way [lrange $path [expr {$i + 1}] end]]
    }
  }
  return $path
}

proc trunk_path {source_x source_y x y boxes} {
  set candidates [list \
    [list [list $source_x $source_y] [list $x $source_y] [list $x $y]] \
    [list [list $source_x $source_y] [list $source_x $y] [list $x $y]]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach level [list $y0 $y1] {
      lappend candidates [list [list $source_x $source_y] [list $source_x $level] [list $x $level] [list $x $y]]
    }
    foreach column [list $x0 $x1] {
      lappend candidates [list [list $source_x $source_y] [list $column $source_y] [list $column $y] [list $x $y]]
    }
  }
  set best ""
  foreach path $candidates {
    if {[crossed_box $path $boxes] eq "" && ($best eq "" || [path_length $path] < [path_length $best])} {
      set best $path
    }
  }
  if {$best ne ""} {
    return $best
  }
  set path [lindex $candidates 0]
  for {set pass 0} {$pass < 8} {incr pass} {
    set longer [detour_once $path $boxes]
    if {[llength $longer] == [llength $path]} {
      return $path
    }
    set path $longer
  }
  utl::error FLW 957 "a sample trunk still crosses a macro after eight detours"
}

proc trunk_points {source_x source_y x y spacing} {
  set block [ord::get_db_block]
  set margin [expr {25 * [$block getDbUnitsPerMicron]}]
  set path [trunk_path $source_x $source_y $x $y [macro_boxes $margin]]
  set original [list [list $source_x $source_y] [list $x $source_y] [list $x $y]]
  if {$path ne $original} {
    utl::info FLW 956 [format "Sample trunk from (%.0f, %.0f) um turns at %s um." \
      [expr {$source_x / 1000.0}] [expr {$source_y / 1000.0}] \
      [join [lmap point [lrange $path 1 end-1] {format "(%.0f, %.0f)" {*}[lmap v $point {expr {$v / 1000.0}}]}] ", "]]
  }

  # Distances along the path: those of the detours' corners are kept, and each free stretch
  # between them is divided evenly.
  set starts {}
  set length 0
  set kept {}
  for {set i 0} {$i < [llength $path]} {incr i} {
    lappend starts $length
    if {$i > 0 && $i < [llength $path] - 1 && [lindex $path $i] ni $original} {
      lappend kept $length
    }
    if {$i < [llength $path] - 1} {
      lassign [lindex $path $i] ax ay
      lassign [lindex $path [expr {$i + 1}]] bx by
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
  }
  set distances {}
  set free 0
  foreach stop [concat $kept [list $length]] {
    set count [expr {int(($stop - $free) / $spacing)}]
    for {set step 1} {$step <= $count} {incr step} {
      lappend distances [expr {$free + ($stop - $free) * $step / ($count + 1)}]
    }
    if {$stop < $length} {
      lappend distances $stop
    }
    set free $stop
  }

  # No repeater within a sixth of the spacing of the source, the end or the previous one.
  set points {}
  set last 0
  foreach distance [lsort -real $distances] {
    if {$distance - $last < $spacing / 6 || $length - $distance < $spacing / 6} {
      continue
    }
    for {set i 0} {$i < [llength $path] - 2 && [lindex $starts [expr {$i + 1}]] < $distance} {incr i} {}
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    set along [expr {$distance - [lindex $starts $i]}]
    set px [expr {int($ax + ($bx > $ax ? $along : ($bx < $ax ? -$along : 0)))}]
    set py [expr {int($ay + ($by > $ay ? $along : ($by < $ay ? -$along : 0)))}]
    lappend points [list $px $py]
    set last $distance
  }
  return $points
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

  set root_master [[ord::get_db] findMaster sg13g2_mux2_2]
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
  set mux [[$sample getFirstOutput] getInst]
  set select [[$mux findITerm S] getNet]
  set nets {}
  dict for {island iterms} $loads {
    lassign [dict get $centroids $island] x y
    set island_net [odb::dbNet_create $block "clk_smp_$island"]
    $island_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $island_net
    }
    set root [odb::dbInst_create $block $root_master "[$mux getName]_$island"]
    [$root findITerm X] connect $island_net
    [$root findITerm S] connect $select
    $root setLocation $x $y
    $root setPlacementStatus PLACED

    # Repeaters along an L from the mux, first across, then up or down.
    set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set points [trunk_points $source_x $source_y $x $y [expr {$spacing_um * $dbu}]]
    set feed $sample
    set index 0
    foreach point $points {
      incr index
      set repeater [odb::dbInst_create $block $repeater_master "clkbuf_smp_${island}_trunk_$index"]
      set trunk_net [odb::dbNet_create $block "clk_smp_${island}_trunk_$index"]
      $trunk_net setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $trunk_net
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      set feed $trunk_net
    }
    [$root findITerm A0] connect $feed

    # An island of up to 64 sinks gets its leaf buffers here, each beside up to 8 sinks taken
    # in order along the island, and the root drives them all. The tree builder put three
    # levels of buffers above the south-east island's 27 sinks, and the root mux is slower
    # than the buffer it replaced, which set the sample clock's insertion.
    set leaves 0
    if {[llength $iterms] <= 64} {
      set xs [lmap iterm $iterms {lindex [sink_point $iterm] 0}]
      set ys [lmap iterm $iterms {lindex [sink_point $iterm] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lsort -real -index 0 [lmap iterm $iterms {list [lindex [sink_point $iterm] $axis] $iterm}]]
      set groups [expr {([llength $order] + 7) / 8}]
      set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
      for {set group 0} {$group < $groups} {incr group} {
        set first [expr {[llength $order] * $group / $groups}]
        set last [expr {[llength $order] * ($group + 1) / $groups - 1}]
        set leaf [odb::dbInst_create $block $leaf_master "clkbuf_smp_${island}_leaf_$group"]
        set leaf_net [odb::dbNet_create $block "clk_smp_${island}_leaf_$group"]
        $leaf_net setSigType CLOCK
        set leaf_x 0
        set leaf_y 0
        foreach entry [lrange $order $first $last] {
          set iterm [lindex $entry 1]
          lassign [sink_point $iterm] sink_x sink_y
          incr leaf_x $sink_x
          incr leaf_y $sink_y
          $iterm disconnect
          $iterm connect $leaf_net
        }
        set size [expr {$last - $first + 1}]
        [$leaf findITerm A] connect $island_net
        [$leaf findITerm X] connect $leaf_net
        $leaf setLocation [expr {$leaf_x / $size}] [expr {$leaf_y / $size}]
        $leaf setPlacementStatus PLACED
      }
      set leaves $groups
    } else {
      lappend nets [$island_net getName]
    }
    utl::info FLW 951 [format "clk_sample %s: %d sinks, trunk of %d repeaters for an L of %.0f um, %s." \
      $island [llength $iterms] $index [expr {$length / double($dbu)}] \
      [expr {$leaves > 0 ? "$leaves leaf buffers" : "tree by the tree builder"}]]
  }
  return $nets
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    set root [[[$block findNet "clk_smp_$island"] getFirstOutput] getInst]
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
      set feed [[$root findITerm A0] getNet]
      [$root findITerm A0] disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delayed
      [$root findITerm A0] connect $delayed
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

# TEST CLOCK FEEDS
# The mean late arrival of the registers below a net, through buffers and clock gates.
proc register_mean {net} {
  set total 0.0
  set count 0
  foreach leaf [leaf_arrivals [tree_nets $net 1]] {
    lassign $leaf leaf_net arrival leaf_count
    set total [expr {$total + $arrival * $leaf_count}]
    incr count $leaf_count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# The same in test mode. The functional constraints hold test_mode at 0 and cut A1 of the
# RTL's clock muxes, so both are undone for the measure, and the cut is set again on the
# RTL's muxes. The constraints, read again before repair, settle it for any copy of them.
proc test_mode_mean {net} {
  set muxes [get_cells {u_clk_sample_mux.u_cell* u_spi_sck_mux.u_cell}]
  set_case_analysis 1 [get_ports test_mode]
  unset_disable_timing -from A1 -to X $muxes
  set mean [register_mean $net]
  set_disable_timing -from A1 -to X [get_cells {u_clk_sample_mux.u_cell u_spi_sck_mux.u_cell}]
  set_case_analysis 0 [get_ports test_mode]
  return $mean
}

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# A1 of a clock mux takes clk_core from the latest net of the core tree that can still reach
# it in time: a tap beside that net's driver, repeaters on an L to the mux, and delay cells
# beside the mux for the rest. The registers behind the mux then meet the target in test
# mode, and their clock shares as much of the core tree as it can. Pins in shared join the
# feed ahead of the delay cells.
proc feed_test_clock {mux_name net_name target core_root label {shared {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst $mux_name]
  set net [$block findNet $net_name]
  if {$mux eq "NULL" || $net eq "NULL"} {
    utl::error FLW 954 "no clock mux $mux_name or net $net_name"
  }
  lassign [center $mux] x y

  # What follows A1 is timed through A0, on the functional clock. The tap takes about
  # 0.15 ns and the repeated wire 0.45 ns a millimetre at the slow corner.
  set offset [expr {[register_mean $net] - [late_arrival [get_pins $mux_name/A0]]}]
  set best ""
  set earliest ""
  foreach tree_net [tree_nets $core_root 0] {
    set driver [$tree_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [string match clk_test_* [$tree_net getName]] || [drives_macro $tree_net]} {
      continue
    }
    set inst [$driver getInst]
    lassign [center $inst] net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set arrival [late_arrival [get_pins [$inst getName]/X]]
    set predicted [expr {$arrival + 0.15 + 0.00045 * $distance + $offset}]
    set candidate [list $arrival $predicted $tree_net $inst $distance]
    if {$predicted <= $target + 0.05 && ($best eq "" || $arrival > [lindex $best 0])} {
      set best $candidate
    }
    if {$earliest eq "" || $predicted < [lindex $earliest 1]} {
      set earliest $candidate
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best arrival predicted tree_net source distance

  lassign [center $source] source_x source_y
  set points [concat [list [list $source_x $source_y]] [trunk_points $source_x $source_y $x $y [expr {600 * $dbu}]]]
  set feed $tree_net
  set index 0
  foreach point $points {
    set master [expr {$index == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_test_${label}_$index"]
    set output [odb::dbNet_create $block "clk_test_${label}_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set feed $output
    incr index
  }
  [$mux findITerm A1] connect $feed
  foreach iterm $shared {
    $iterm connect $feed
  }
  estimate_parasitics -placement

  set mean [test_mode_mean $net]
  for {set count 0} {$count < 8} {incr count} {
    set gap [expr {$target - $mean}]
    if {$gap < 0.08} {
      break
    }
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkdly_test_${label}_$count"]
    set delayed [odb::dbNet_create $block "clkdly_test_${label}_${count}_x"]
    $delayed setSigType CLOCK
    set feed [[$mux findITerm A1] getNet]
    [$mux findITerm A1] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    [$mux findITerm A1] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set mean [test_mode_mean $net]
  }
  utl::info FLW 955 [format "%s test clock from %s at %.3f ns, %.0f um away: %d buffers, %d delay cells; registers at %.3f ns against %.3f (predicted %.3f)." \
    $label [$tree_net getName] $arrival $distance $index $count $mean $target $predicted]
}
