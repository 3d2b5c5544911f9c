set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Macros sit on the cell grid, counted from the core origin.
proc place_on_grid {inst x y orient} {
  upvar 1 core_x core_x core_y core_y
  place_macro -macro_name $inst -orientation $orient -exact \
    -location [list [snap $x 0.48 $core_x] [snap $y 3.78 $core_y]]
}

proc find_master_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# SRAM BAND
# Two columns of two facing pairs along the south edge. In each pair the upper strip is
# R0 (pins down) and the lower MX (pins up), so both face a channel that holds their
# capture flops and first OR level. The gap between the columns carries the read bus north
# and the write bus south. Channels and gap are wider than the 80 um that their net counts
# need, because an 80 um gap overflowed at the channel mouths in global routing.
set row_height 3.78
set site_width 0.48
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($dbu)}]
set channel_height [expr {30 * $row_height}]  ;# 113.4 um
set back_to_back $row_height
set gap_width [expr {210 * $site_width}]  ;# 100.8 um

# The band stands off the core's west edge by a routing margin, since the strips block
# Metal2 to Metal4 and Metal5 runs across: the write bus and addresses reach the lower west
# channel around the band's end, as they reach the east column past its east end.
set west_margin [expr {84 * $site_width}]  ;# 40.32 um
set band_x [expr {$core_x + $west_margin}]
set column_x [list $band_x [expr {$band_x + $bank_width + $gap_width}]]
set strip_y [list $core_y]
lappend strip_y [snap [expr {$core_y + $bank_height + $channel_height}] $row_height $core_y]
lappend strip_y [snap [expr {[lindex $strip_y 1] + $bank_height + $back_to_back}] $row_height $core_y]
lappend strip_y [snap [expr {[lindex $strip_y 2] + $bank_height + $channel_height}] $row_height $core_y]
set strip_orient {MX R0 MX R0}
set band_top [expr {[lindex $strip_y 3] + $bank_height}]

# Banks 4..7 fill the west column bottom to top, banks 0..3 the east one.
foreach column {0 1} first_bank {4 0} {
  foreach strip {0 1 2 3} {
    set bank [expr {$first_bank + $strip}]
    set inst [find_master_instance $bank_master "(^|\[./\])u_bank${bank}(\[./\]|$)"]
    place_on_grid $inst [lindex $column_x $column] [lindex $strip_y $strip] \
      [lindex $strip_orient $strip]
  }
}

# Back-to-back strips leave one row between them, which takes no cells.
foreach x $column_x {
  set y0 [expr {[lindex $strip_y 1] + $bank_height}]
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x + $bank_width) * $dbu)}] [expr {round([lindex $strip_y 2] * $dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Channels and gap hold only the band's own logic. The global placer fills them to a third
# and a half at most: the OR levels that join the channels belong in the gap, since at a
# channel's mouth they turn the whole read bus across the write bus. The blockages are soft,
# so that legalization and later buffering may still use the space.
set gap_x [expr {$band_x + $bank_width}]
set band_keepouts {}
foreach x $column_x {
  foreach strip {0 2} {
    set y0 [expr {[lindex $strip_y $strip] + $bank_height}]
    set y1 [lindex $strip_y [expr {$strip + 1}]]
    lappend band_keepouts [list $x $y0 [expr {$x + $bank_width}] $y1 35]
  }
}
lappend band_keepouts [list $gap_x $core_y [expr {$gap_x + $gap_width}] $band_top 50]
foreach keepout $band_keepouts {
  lassign $keepout x0 y0 x1 y1 density
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setMaxDensity $density
  $blockage setSoft
}

# RAKE
# North of the E3 read register, centred on the gap so that the read bus
# rises straight into its rd_* pins on the south edge.
set rake_inst [find_master_instance rake {.}]
set rake_master [[$block findInst $rake_inst] getMaster]
set rake_width [expr {[$rake_master getWidth] / double($dbu)}]
set rake_height [expr {[$rake_master getHeight] / double($dbu)}]
set e3_height [expr {16 * $row_height}]
set rake_x [expr {$gap_x + $gap_width / 2.0 - $rake_width / 2.0}]
set rake_y [expr {$band_top + $e3_height}]
place_on_grid $rake_inst $rake_x $rake_y R0

# PILOT AND DESKEW MEMORIES
# u_est_ram sits against the north edge in the north-east, pins down towards
# pilot_est; u_deskew_ram east of the rake, pins down towards the combiner.
set est_master RM_IHPSG13_1P_64x64_c2_bm_bist
set est_inst [find_master_instance $est_master {(^|[./])u_est_ram([./]|$)}]
set est_width [expr {[[[ord::get_db] findMaster $est_master] getWidth] / double($dbu)}]
set est_height [expr {[[[ord::get_db] findMaster $est_master] getHeight] / double($dbu)}]
set est_x [expr {$core_right - $est_width - 40}]
set est_y [expr {$core_top - $est_height - 60}]
place_on_grid $est_inst $est_x $est_y R0

set deskew_master RM_IHPSG13_1P_256x32_c2_bm_bist
set deskew_inst [find_master_instance $deskew_master {(^|[./])u_deskew_ram([./]|$)}]
set deskew_x [expr {$rake_x + $rake_width + 80}]
set deskew_y [expr {$rake_y + $rake_height / 4.0}]
place_on_grid $deskew_inst $deskew_x $deskew_y R0

# SRAM KEEP-OUT
# A row of cells 2.18 um above the deskew memory broke NW.b1 (1.8 um of p-well between its
# n-well and the SRAM's, yser_fld-signoff-2), while rows 2.24 um from the other SRAMs passed,
# as did cells beside their left and right edges. A hard blockage 2.2 um deep along the top
# and bottom of every SRAM, running 2.2 um past both corners, takes the sites of any row
# that comes closer.
set keep_out 2.2
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [to_dbu $keep_out]}]
    set x1 [expr {[$box xMax] + [to_dbu $keep_out]}]
    odb::dbBlockage_create $block $x0 [$box yMax] $x1 [expr {[$box yMax] + [to_dbu $keep_out]}]
    odb::dbBlockage_create $block $x0 [expr {[$box yMin] - [to_dbu $keep_out]}] $x1 [$box yMin]
  }
}

# PAD RING
# Sides are listed in placement order (north and south left to right, east
# and west bottom to top), each with the centre of its group and the pad pitch.
# A supply pad is named by its master and takes the next unplaced instance.
set pad_offset 140
set pad_length 180
set pad_pitch 90

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$inst getName]
    }
  }
  utl::error FLW 903 "no pad on port $port"
}

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
foreach {supply master} $supply_masters {
  set ::supply_pads($supply) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend ::supply_pads($supply) [$inst getName]
    }
  }
  set ::supply_pads($supply) [lsort $::supply_pads($supply)]
}

proc pad_instance {name} {
  if {[info exists ::supply_pads($name)]} {
    if {[llength $::supply_pads($name)] == 0} {
      utl::error FLW 904 "more $name pads in the plan than in the netlist"
    }
    set inst [lindex $::supply_pads($name) 0]
    set ::supply_pads($name) [lrange $::supply_pads($name) 1 end]
    return $inst
  }
  return [pad_of_port $name]
}

# place_pad takes the pad's lower edge along the row; pads are 80 um wide.
proc place_pad_group {row names centre pitch} {
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0 - 40}]
  foreach name $names {
    place_pad -row $row -location [snap $start 1] [pad_instance $name]
    set start [expr {$start + $pitch}]
  }
}

# West: the sample bus, centred on smp_rx north of the band.
set north_centre [expr {($band_top + $core_top) / 2.0}]
set pad_row_end [expr {$die_height - $pad_offset - $pad_length}]
set group_half [expr {$pad_pitch * 13 / 2.0 + 45}]
set west_centre [expr {min($north_centre, $pad_row_end - $group_half)}]
place_pad_group IO_WEST {
  VDD VSS IOVDD
  smp_data[0] smp_data[1] smp_data[2] smp_data[3] clk_sample smp_frame
  smp_data[4] smp_data[5] smp_data[6] smp_data[7]
  IOVSS
} $west_centre $pad_pitch

# East: the symbol port by sym_tx, with its I/O supplies inside the group.
place_pad_group IO_EAST {
  VDD VSS
  sym_data[0] sym_data[1] sym_data[2] sym_data[3] IOVDD IOVSS
  sym_data[4] sym_data[5] sym_data[6] sym_data[7] sym_valid sym_hslot
} $west_centre $pad_pitch

# North: clk_core near the middle, so the tree root is central.
set core_centre [expr {($core_x + $core_right) / 2.0}]
place_pad_group IO_NORTH {
  VDD VSS test_mode scan_en rst_n slot_strobe clk_core IOVDD IOVSS
  spi_sck spi_cs_n spi_mosi spi_miso irq
} $core_centre $pad_pitch

# South: fb_tx outputs under the east column, core supplies spread under the
# band where the SRAMs draw their current.
set fb_group {fb_drc[0] fb_drc[1] fb_drc[2] IOVSS IOVDD fb_drc[3] fb_rpc fb_strobe}
set fb_centre [expr {$die_width - $pad_offset - $pad_length - $pad_pitch * [llength $fb_group] / 2.0 - 40}]
place_pad_group IO_SOUTH $fb_group $fb_centre $pad_pitch
set band_pads {VSS VDD IOVSS IOVDD VSS VDD}
set band_pitch [expr {($fb_centre - $pad_pitch * [llength $fb_group] / 2.0 - $core_x) / [llength $band_pads]}]
place_pad_group IO_SOUTH $band_pads \
  [expr {$core_x + $band_pitch * [llength $band_pads] / 2.0}] $band_pitch

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $io_pads
remove_io_rows

# MACROS FIXED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
