# ROUTING LAYERS
# Region adjustments (set_global_routing_region_adjustment) raised the derated capacity
# instead of lowering it: Metal2 read 7.4 million tracks of 1.46 million, -409%, with the
# gap's 0.15, and Metal3 and Metal5 over -1200% with a strip of their own. The router
# therefore gets layer adjustments alone. With those, one cell at the mouth of the gap, where
# the bank addresses turn along the band's top edge, overflowed by one Metal5 track at a
# reserve of 0.15 (yser_fld-route-12, Metal5 at 11.5% overall), so Metal5 kept 0.10. The run
# after yser_fld-route-21 overflowed 32 Metal5 and 11 Metal3 cells in the channel between the
# band and the rake's south edge at 0.10 (Metal5 at 10.1% overall), so Metal5 keeps 0.05.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# The first route may leave a few cells over capacity in that channel, as the same run did
# (47 cells, then 25 at a Metal5 reserve of 0.05). The repair in route_post.tcl routes again
# and reports the overflow that detailed routing then meets (FLW 960). The flow's own
# incremental route after its power recovery, between the two, stops on any overflow, so
# every incremental route of this step may end over capacity.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion"
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}

# RAKE HALO
# The rake was placed by the floorplan script, so no macro halo kept cells off its edges, and
# the repair on global routes put repeaters in the row along its north edge, where the nets
# between the west island and the logic east of the rake turn round its north-west corner
# over its densest pins. After the first antenna repair, detailed routing of yser_fld-route-18
# kept 35 to 27 shorts there, within 12 um of that corner, for over an hour, each pass on
# one thread. A hard placement blockage of four rows and 32 sites round the rake leaves that
# strip to the wires and the pins' escape; detailed placement below moves the cells out.
set block [ord::get_db_block]
set halo_x [expr {round(32 * 0.48 * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round(4 * 3.78 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach rake [$block getInsts] {
  if {[[$rake getMaster] getName] ne "rake"} {
    continue
  }
  set box [$rake getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $halo_x)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $halo_x)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo_y)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo_y)}]
  foreach strip [list \
      [list $x0 $y0 [$box xMin] $y1] [list [$box xMax] $y0 $x1 $y1] \
      [list [$box xMin] $y0 [$box xMax] [$box yMin]] [list [$box xMin] [$box yMax] [$box xMax] $y1]] {
    odb::dbBlockage_create $block {*}$strip
  }
  utl::info FLW 943 [format "Halo of %.2f x %.2f um round %s." \
    [expr {$halo_x / 1000.0}] [expr {$halo_y / 1000.0}] [$rake getName]]
}

# RAKE EDGE DIODES
# The rake's abstract carries no antenna figures, so a net that crosses its edge can break
# the rule in the GDS while the router's check passes. Each net into the rake gets a diode
# beside the rake's pin, and each gate that the rake drives gets one beside its input.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net iterm name} {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach rake [$block getInsts] {
  if {[[$rake getMaster] getName] ne "rake"} {
    continue
  }
  foreach iterm [$rake getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net $iterm "rake_edge_diode_$diodes"
      incr diodes
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $rake && [$sink isInputSignal]} {
        add_diode $block $diode $net $sink "rake_edge_diode_$diodes"
        incr diodes
      }
    }
  }
}
utl::info FLW 940 "Placed $diodes diodes on the nets across the rake's edge."

# SRAM CLOCK DIODES
# Each SRAM's clock comes from a buffer of its own beside the pin (clock.tcl). With the kit's
# rule counting a driver only from the layer at which it joins the net, the deskew SRAM's
# clock gate read a Metal4 ratio of 223.4 (yser_fld-eco-4), so each clock pin gets a diode.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm A_CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    add_diode $block $diode [$clock getNet] $clock "sram_clock_diode_$sram_diodes"
    incr sram_diodes
  }
}
utl::info FLW 942 "Placed $sram_diodes diodes beside the SRAMs' clock pins."
global_connect
detailed_placement
check_placement
