# Routed length of every clock net, written before the ECO's route and compared after it.
# The length is summed over the wire's segments, since getLength gives Tcl no number.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set last {}
    }
  }
  return $length
}

proc write_clock_lengths {file} {
  set stream [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      puts $stream [list [$net getName] [wire_length [$net getWire]]]
    }
  }
  close $stream
}

proc compare_clock_lengths {file} {
  if {![file exists $file]} {
    utl::error FLW 988 "no clock lengths from before the route in $file"
  }
  set stream [open $file]
  set before [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line name length
    dict set before $name $length
  }
  close $stream
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed 0
  set worst {}
  set worst_change 0
  dict for {name length} $before {
    set net [$block findNet $name]
    set now [expr {$net eq "NULL" || [$net getWire] eq "NULL" ? 0 : [wire_length [$net getWire]]}]
    if {$now != $length} {
      incr changed
      if {abs($now - $length) > $worst_change} {
        set worst_change [expr {abs($now - $length)}]
        set worst "$name [expr {$length / double($dbu)}] um to [expr {$now / double($dbu)}] um"
      }
    }
  }
  utl::info FLW 989 "Clock nets whose routed length changed: $changed of [dict size $before]; largest change: $worst."
}
