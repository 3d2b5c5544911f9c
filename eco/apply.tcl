# Functional ECO on the closed database: the cones of ECO_PLAN (eco/cones.py) replace the
# fan-in of their registers, the old cones' cells that nothing else reads are removed, and
# the new cells are placed beside the pins they connect and legalized with every other cell
# fixed. Routing and timing repair follow in the ECO stages that read ECO_OUT.
foreach name {ECO_IN ECO_OUT ECO_PLAN ECO_REPORT ECO_CLOCKS YSER_FLD_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set"
  }
}
read_db $::env(ECO_IN)
source $::env(ECO_PLAN)
# A second ECO on a changed chip names its cells apart from the first one's.
if {![info exists eco_prefix]} {
  set eco_prefix eco
}

# The clock nets' routed lengths, which the ECO's routing compares after its route.
source $::env(YSER_FLD_DIR)/clock_lengths.tcl
write_clock_lengths $::env(ECO_CLOCKS)
set block [ord::get_db_block]
set db [ord::get_db]

# The database keeps a netlist name's brackets escaped (u_x.y\[3\]).
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "no instance $name in the database"
  }
  return $inst
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER RING}} {
    return 1
  }
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    return 1
  }
  # Registers, latches and clock gates.
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

# OLD CONES
# Every cell behind a changed register pin up to registers, macros, pads and ties, including
# the repair's buffers and hold delay cells.
set old_cells [dict create]
set sink_terms {}
foreach sink $eco_sinks {
  lassign $sink register pin reference
  set iterm [[find_instance $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 972 "no pin $register/$pin"
  }
  lappend sink_terms $iterm
  set stack [list [$iterm getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $old_cells [$inst getName]] || [is_boundary $inst]} {
        continue
      }
      dict set old_cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

# NEW CONES
set changed_nets [dict create]
foreach iterm $sink_terms {
  if {[$iterm getNet] ne "NULL"} {
    dict set changed_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
}

proc reference_net {reference} {
  global block db eco_nets eco_ties changed_nets eco_prefix
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block $name]
      }
      set net [dict get $eco_nets $name]
    }
    const {
      if {![dict exists $eco_ties $name]} {
        set master [$db findMaster [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set tie [odb::dbInst_create $block $master "${eco_prefix}_tie_$name"]
        set net [odb::dbNet_create $block "${eco_prefix}_tie_net_$name"]
        [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
        dict set eco_ties $name $net
      }
      set net [dict get $eco_ties $name]
    }
    old {
      set net [$block findNet [escaped $name]]
      if {$net eq "NULL"} {
        utl::error FLW 979 "no net $name in the database"
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 973 "no port $name"
      }
      set net [$bterm getNet]
    }
    pin {
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 974 "no pin $name/$pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${eco_prefix}_[[$iterm getInst] getName]_$pin"]
        $iterm connect $net
      }
    }
    default {
      utl::error FLW 975 "unknown reference $reference"
    }
  }
  dict set changed_nets [$net getName] 1
  return $net
}

set eco_nets [dict create]
set eco_ties [dict create]
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 976 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend added $inst
}
foreach sink $eco_sinks {
  lassign $sink register pin reference
  [[find_instance $register] findITerm $pin] connect [reference_net $reference]
}
foreach tie [dict values $eco_ties] {
  lappend added [[lindex [$tie getITerms] 0] getInst]
}
if {[llength $eco_new_registers] || [llength $eco_removed_registers]} {
  utl::error FLW 977 "the plan adds or removes registers, which this script does not place or clock"
}
global_connect

# SWEEP
# A cell of an old cone goes once nothing reads it, the new cones included.
set removed 0
set removed_names {}
while {1} {
  set swept 0
  dict for {name inst} $old_cells {
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    set read 0
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        set read 1
      }
      foreach load [$net getITerms] {
        if {$load ne $output && [$load isInputSignal]} {
          set read 1
        }
      }
    }
    if {$read} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$other getName] 1
      }
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
    dict unset old_cells $name
    incr removed
    incr swept
  }
  if {$swept == 0} {
    break
  }
}
# A net left without a driver keeps only the antenna diodes of the old route, which go too.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength [lmap iterm $loads { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]} {
    continue
  }
  set diodes [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [$iterm getInst] : [continue]} }]
  if {[llength $diodes] < [llength $loads]} {
    continue
  }
  foreach diode $diodes {
    lappend removed_names [$diode getName]
    odb::dbInst_destroy $diode
    incr removed
  }
  odb::dbNet_destroy $net
  dict unset changed_nets $name
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, in passes, so that
# cells deep in a cone follow the ones at its edges; then only the new cells move.
set pending $added
for {set pass 0} {$pass < 50 && [llength $pending]} {incr pass} {
  set later {}
  foreach inst $pending {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$peer getLocation] peer_x peer_y
          incr x $peer_x
          incr y $peer_y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set pending $later
}
if {[llength $pending]} {
  utl::error FLW 978 "[llength $pending] new cells connect to nothing placed"
}

# FANOUT
# Synthesis gave the patched cones' gates up to ten loads, and the patched cones gave some
# frozen registers nine, against the Liberty fanout limit of 8 (yser_fld-pilot-2). The
# repair's own fanout buffers there were sg13g2_buf_1 chains that its estimates took as
# light and that read seconds of delay once routed. Here the loads of a changed net with
# more than eight are split into groups of at most eight that lie together (by halves of
# the wider side); the group nearest the driver stays on it, and each other group gets an
# sg13g2_buf_4 amid its loads, before the cones are routed, so that the routed extraction
# times them.
proc load_groups {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $wide $loads]
  set first [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first / $count}]
  concat [load_groups [lrange $loads 0 [expr {$cut - 1}]] $first] \
    [load_groups [lrange $loads $cut end] [expr {$count - $first}]]
}
set fanout_master [$db findMaster sg13g2_buf_4]
set fanout_buffers 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set count [expr {([llength $loads] + 7) / 8}]
  if {$count > 64} {
    utl::error FLW 969 "$name has [llength $loads] loads, more than two levels of buffers serve"
  }
  # Over 64 loads, a first level of buffers takes groups of eight, and the groups below
  # then split the first level's inputs.
  if {$count > 8} {
    set inputs {}
    foreach group [load_groups $loads $count] {
      set buffer [odb::dbInst_create $block $fanout_master ${eco_prefix}_fanout_$fanout_buffers]
      set branch [odb::dbNet_create $block ${eco_prefix}_fanout_${fanout_buffers}_net]
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      dict set changed_nets [$branch getName] 1
      lappend added $buffer
      incr fanout_buffers
      lappend inputs [list $x $y [$buffer findITerm A]]
    }
    set loads $inputs
    set count [expr {([llength $loads] + 7) / 8}]
  }
  # The group nearest the driver stays on it where the driver's fanout allows, so that only
  # the other groups take a buffer's delay.
  set groups [load_groups $loads $count]
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set nearest -1
    set best 0
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]] / [llength $group]}]
      set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
      incr index
    }
    if {[llength [lindex $groups $nearest]] + [llength $groups] - 1 <= 8} {
      set groups [lreplace $groups $nearest $nearest]
    }
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $fanout_master ${eco_prefix}_fanout_$fanout_buffers]
    set branch [odb::dbNet_create $block ${eco_prefix}_fanout_${fanout_buffers}_net]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    dict set changed_nets [$branch getName] 1
    lappend added $buffer
    incr fanout_buffers
  }
}
global_connect
utl::info FLW 968 "Fanout buffers on the changed nets: $fanout_buffers."
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A global placement of the new cells alone, from the means above, spreads them. Left at
# the means, the three-burst change's 2,748 cells piled up beside the estimator, up to 222
# in a 50 um square, and the changed nets' global route overflowed by 3,497 over 1.0 m of
# wire; spread (at most 131), it had no overflow over 0.32 m.
global_placement -skip_initial_place -density 0.70 -skip_io
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES
# The changed nets lose their wires, so that the ECO's routing steps route them alone.
set unwired 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}

# REPORT
set stream [open $::env(ECO_REPORT) w]
puts $stream "registers with a new cone: [llength [lsort -unique [lmap sink $eco_sinks { lindex $sink 0 }]]]"
puts $stream "register pins with a new cone: [llength $eco_sinks]"
puts $stream "cells removed: $removed"
puts $stream "cells added: [llength $added], of which $fanout_buffers fanout buffers"
puts $stream "nets changed: [dict size $changed_nets], of which $unwired had wires"
close $stream
set stream [open $::env(ECO_OUT).nets w]
puts $stream [join [dict keys $changed_nets] \n]
close $stream
set stream [open $::env(ECO_OUT).removed w]
puts $stream [join $removed_names \n]
close $stream
write_db $::env(ECO_OUT)
