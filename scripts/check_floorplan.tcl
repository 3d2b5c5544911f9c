set failures 0
set passes 0

proc result {name ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $name: $detail"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    if {![file exists $::env($name)]} {
        puts "FAIL setup: $::env($name) does not exist"
        exit 1
    }
    return $::env($name)
}

# INPUTS
set design [require_env CHECK_DESIGN]
set targets [require_env CHECK_TARGETS]
set config [require_env CHECK_CONFIG]

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[file extension $design] eq ".def"} {
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    foreach lef [glob -nocomplain $kit/lef/RM_IHPSG13_*.lef] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
source $targets

# Settings are read as written in config.mk: "export NAME = value" with a literal value.
set settings {}
set stream [open $config]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $stream

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc layer_index {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

# CORE AND UTILIZATION
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($core_height) / $core_width}]
lassign $core_aspect low high
result core_aspect [expr {$aspect >= $low && $aspect <= $high}] \
    "core [microns $core_width] x [microns $core_height] um, height over width [format %.3f $aspect], target $low to $high"

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master getType] eq "CORE" && ![$master isFiller])} {
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
}
set utilization [expr {$used / (double($core_width) * $core_height)}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "cells and macros cover [format %.3f $utilization] of the core, target $low to $high"

# PIN SIDES AND LAYERS
# The die edge nearest to a pin shape, or inside for one more than a micron away.
proc pin_edge {box} {
    set die $::die
    set distances [dict create \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top [expr {[$die yMax] - [$box yMax]}] \
        left [expr {[$box xMin] - [$die xMin]}] \
        right [expr {[$die xMax] - [$box xMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $nearest] > $::dbu} {
        return inside
    }
    return $nearest
}

set misplaced {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {$supply} {
        incr supply_pins
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_pin_layers} {
                lappend misplaced "$name on $layer"
            }
        }
        continue
    }
    incr signal_pins
    set wanted ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set edge [pin_edge $box]
        if {$wanted eq ""} {
            lappend misplaced "$name has no side in the targets"
        } elseif {$edge ne $wanted} {
            lappend misplaced "$name on $edge, wanted $wanted"
        }
        if {$layer ni $pin_layers} {
            lappend misplaced "$name on $layer"
        }
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    "$signal_pins signal and $supply_pins supply pins[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {, }]" : " on their sides and layers"}]"

# MACROS
set wrong {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    set orients ""
    foreach {pattern allowed} $macro_orients {
        if {$orients eq "" && [string match $pattern $name]} {
            set orients $allowed
        }
    }
    set box [$inst getBBox]
    if {$orients eq ""} {
        lappend wrong "$name is not a planned macro"
    } elseif {[$inst getOrient] ni $orients} {
        lappend wrong "$name is [$inst getOrient], wanted $orients"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "$name leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result macros [expr {[llength $wrong] == 0}] \
    "[llength $macros] macros[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : " placed and oriented as planned"}]"

# KEEP-OUTS
set intruders {}
set boxes $keepouts
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
foreach keepout $boxes {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend intruders "[$inst getName] in {$keepout}"
        }
    }
}
result keepouts [expr {[llength $intruders] == 0}] \
    "[llength $boxes] keep-outs[expr {[llength $intruders] ? ": [join [lrange $intruders 0 9] {, }]" : " free of standard cells"}]"

# SUPPLY AND ROUTING LAYERS
set wrong {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $supply_layers} {
                dict set wrong "[$net getName] on $layer" 1
            }
        }
    }
}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $settings $key]} {
        dict set wrong "$key not set in [file tail $config]" 1
        continue
    }
    set layer [dict get $settings $key]
    lassign $routing_layers bottom top
    if {[layer_index $layer] < [layer_index $bottom] || [layer_index $layer] > [layer_index $top]} {
        dict set wrong "$key = $layer" 1
    }
}
result layers [expr {[dict size $wrong] == 0}] \
    "supply on $supply_layers, signals on [join $routing_layers { to }][expr {[dict size $wrong] ? ": [join [dict keys $wrong] {, }]" : ""}]"

# SCAN CHAINS
proc is_iterm {object} {
    return [string match *dbITerm $object]
}

proc is_pin {object name} {
    return [expr {[is_iterm $object] && [[$object getMTerm] getName] eq $name}]
}

# Loads of a net, seen through buffers and inverters: instance pins and ports.
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs {}
        set inputs 0
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                lappend outputs $pin
            } else {
                incr inputs
            }
        }
        if {$inputs == 1 && [llength $outputs] == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[loads_through_buffers $next]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

set problems {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    lappend problems "$plain_flops flops without scan"
}

set enabled {}
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    lappend problems "no port $scan_enable"
} else {
    foreach load [loads_through_buffers [$enable_port getNet]] {
        if {[is_pin $load SCE]} {
            dict set enabled [[$load getInst] getName] 1
        }
    }
}

set lengths {}
set visited {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend problems "no port $scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[is_iterm $load] ? [is_pin $load SCD] : [string match "$scan_out\\\[*" [$load getName]]} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            lappend problems "chain $chain has [llength $next] successors after $length flops"
            break
        }
        set step [lindex $next 0]
        if {![is_iterm $step]} {
            if {[$step getName] ne "$scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on port [$step getName]"
            }
            break
        }
        set inst [$step getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            lappend problems "chain $chain meets $name twice"
            break
        }
        dict set visited $name 1
        if {![dict exists $enabled $name]} {
            lappend problems "$name is not enabled by $scan_enable"
        }
        incr length
        set last $name
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at $name"
            break
        }
    }
    if {$last ne "" && $scan_not_last ne "" && [string match $scan_not_last $last]} {
        lappend problems "chain $chain ends on $last"
    }
    lappend lengths $length
}
if {[dict size $visited] != $scan_flops} {
    lappend problems "chains hold [dict size $visited] of $scan_flops scan flops"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_spread} {
    lappend problems "lengths differ by more than $scan_spread"
}
result scan [expr {[llength $problems] == 0}] \
    "$scan_chains chains of [join $lengths {, }] flops from $scan_in to $scan_out[expr {[llength $problems] ? ": [join [lrange $problems 0 9] {, }]" : ""}]"

puts "$passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
