# MACRO CLOCK PINS
# The tree builder puts the SRAMs and the rake on one macro tree of their own, which
# clocked the SRAMs 10.9 ns late (yser_fld-cts-1). Their clock pins leave the net here, so
# that the tree serves the registers alone, and join the built tree in the post-tree step.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    set pin A_CLK
  } elseif {$master eq "rake"} {
    set pin clk_core
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "[$inst getName]/$pin has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
  $iterm disconnect
}
utl::info FLW 931 "Took [llength $::macro_clock_pins] macro clock pins off their nets for the tree."

# CLOCK MUXES
# Each clock mux stands beside its own clock's pad, so that the pad drives a short wire.
source $::env(YSER_FLD_DIR)/pads.tcl

proc core_point {box} {
  set core [[ord::get_db_block] getCoreArea]
  set margin 10000
  set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}
foreach {mux port} {u_clk_sample_mux.u_cell clk_sample u_spi_sck_mux.u_cell spi_sck} {
  set inst [[ord::get_db_block] findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 935 "no clock mux $mux"
  }
  set pin_net [pad_core_net $port p2c]
  lassign [core_point [[$pin_net getFirstOutput] getBBox]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CORE CLOCK ROOT
# The pad cell drives the root through a buffer beside it, since its own output is slow
# into a long wire.
set block [ord::get_db_block]
set pad_net [pad_core_net clk_core p2c]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_core_pad]
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $pad_net
[$root findITerm X] connect $root_net
lassign [core_point [[$pad_net getFirstOutput] getBBox]] x y
$root setLocation $x $y
$root setPlacementStatus PLACED

# TEST CLOCK INPUTS
# The muxes' clk_core inputs come off the root before the tree, since the tree builder
# balanced them as sinks like the registers. They are fed after the tree, from a point of it
# chosen by arrival.
foreach name {u_clk_sample_mux.u_cell u_spi_sck_mux.u_cell} {
  [[$block findInst $name] findITerm A1] disconnect
}

# TREE NETS
# The tree builder gets every clock net by name: the core root, the capture gates' outputs,
# the SPI clock, and the sample islands, so that it leaves the sample trunks alone.
source $::env(YSER_FLD_DIR)/sample_tree.tcl
set clock_nets [build_sample_trunks 600]
lappend clock_nets clk_core_root clk_spi

# The tree builder moves a clock mux towards its sinks, so the muxes, the islands' roots and
# the root buffer are legalized here and held.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clk_sample_mux.u_cell* [$inst getName]] || [$inst getName] in {u_spi_sck_mux.u_cell clkbuf_core_pad}} {
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 953 "Tree nets: [llength $clock_nets]."
