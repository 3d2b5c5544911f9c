# Repeaters on the new cone's long nets, between the cone copy and the ECO's routing.
foreach name {ECO_IN ECO_OUT ECO_PREFIX ECO_REPEAT_UM ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(ECO_REPEAT_UM) * $dbu}]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LONG NETS
# The cone of decide sits beside the time base, whose registers feed most of its inputs,
# and its output ran 1 mm to the register in the combiner. A sg13g2_nor4_2 drove that wire
# with 3.25 ns of slew at slow, against the limit of 2.51 ns (yser_fld_eco2-signoff-2). A
# net of the cone (named by eco/cones.py) whose farthest sink lies beyond the limit from its
# driver gets a sg13g2_buf_8 beside the driver, which then drives only the buffer.
set master [$db findMaster sg13g2_buf_8]
set added {}
set lines {}
foreach net [$block getNets] {
  if {![string match "$::env(ECO_PREFIX)_net_*" [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] == 0} {
    continue
  }
  lassign [centre $driver] x y
  set far 0
  foreach sink $sinks {
    lassign [centre $sink] sx sy
    set far [expr {max($far, abs($sx - $x) + abs($sy - $y))}]
  }
  if {$far <= $limit} {
    continue
  }
  set index [llength $added]
  set buffer [odb::dbInst_create $block $master "$::env(ECO_PREFIX)_repeater_$index"]
  set feed [odb::dbNet_create $block "$::env(ECO_PREFIX)_repeater_${index}_net"]
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added $buffer
  lappend lines [format "%s: %s drives %d sinks up to %.0f um away, through %s" [$net getName] \
    [[$driver getInst] getName] [llength $sinks] [expr {double($far) / $dbu}] [$buffer getName]]
}
global_connect

# LEGALIZATION
# Only the repeaters move; every other cell stays where the cone copy left it.
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

set stream [open $::env(ECO_REPORT) w]
puts $stream "repeaters: [llength $added] (nets $::env(ECO_PREFIX)_net_* over $::env(ECO_REPEAT_UM) um)"
foreach line $lines {
  puts $stream "  $line"
}
close $stream
write_db $::env(ECO_OUT)
