# SCAN FLOPS

proc scan_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Swap every flop for its scan twin and put its enable on the port. This must run before
# the power grid is built, because scan_replace crashes on IHP once the grid exists.
proc scan_swap {enable_port} {
    scan_replace
    set enable [port_net $enable_port]
    set cells [scan_cells]
    foreach inst $cells {
        [$inst findITerm SCE] connect $enable
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
            error "flop [$inst getName] ([$master getName]) has no scan twin"
        }
    }
    utl::info FLW 901 "Swapped [llength $cells] flops for scan flops."
    return [llength $cells]
}

# CHAIN ORDER

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order cells along bands of a height that suits their density, alternating the direction
# in x, from south to north or the reverse.
proc serpentine {cells direction} {
    if {[llength $cells] < 2} {
        return $cells
    }
    set points {}
    foreach inst $cells {
        lassign [cell_center $inst] x y
        lappend points [list $inst $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
    set band [expr {max(sqrt(3.0 * $width * $height / [llength $cells]), 1.0)}]

    set bands {}
    foreach point $points {
        set index [expr {int(([lindex $point 2] - $y_low) / $band)}]
        dict lappend bands $index $point
    }
    set order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach index $order {
        set sorted [lsort -real -index 1 [dict get $bands $index]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach point $sorted {
            lappend result [lindex $point 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Split the cells into strips of equal count from west to east. Each chain runs down the
# west half of its strip and back up the east half, so that it starts and ends on the
# north side, where the scan pins are.
proc chain_order {cells chains} {
    set by_x [lsort -real -index 1 [lmap inst $cells {list $inst {*}[cell_center $inst]}]]
    set total [llength $by_x]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lmap item [lrange $by_x $first $last] {lindex $item 0}]
        set middle [expr {[llength $strip] / 2}]
        set down [serpentine [lrange $strip 0 [expr {$middle - 1}]] down]
        set up [serpentine [lrange $strip $middle end] up]
        lappend result [concat $down $up]
    }
    return $result
}

# STITCH

# Remove a combinational cell that drives nothing, and then the cells that fed only it.
proc remove_dead_cell {inst} {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$net getITerms] {
                remove_dead_cell [$iterm getInst]
            }
        }
    }
}

# Free a port net from what drives it now (a tie cell, a buffer, or a wire from another
# port) and remove the cells that are left without loads.
proc release_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[llength [$net getBTerms]] > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            remove_dead_cell $inst
        }
    }
    return $net
}

# Stitch the scan flops into chains from in_bus[i] to out_bus[i], ordered by location.
# A chain never ends on a flop whose name matches avoid_last (the first stage of a
# synchronizer), since its output would reach the scan port through a crossing.
proc scan_stitch {chains in_bus out_bus buffer {avoid_last {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set orders [chain_order [scan_cells] $chains]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set cells [lindex $orders $chain]
        if {$avoid_last ne ""} {
            for {set index [expr {[llength $cells] - 1}]} {$index > 0} {incr index -1} {
                if {![string match $avoid_last [[lindex $cells $index] getName]]} {
                    break
                }
            }
            set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]
        }

        set previous [port_net "$in_bus\[$chain\]"]
        foreach inst $cells {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$output getNet]
        }

        set out_net [release_port_net "$out_bus\[$chain\]"]
        set last [lindex $cells end]
        set driver [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
        lassign [cell_center $last] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $previous
        [$driver findITerm X] connect $out_net
        utl::info FLW 902 "Scan chain $chain: [llength $cells] flops, [[lindex $cells 0] getName] to [$last getName]."
    }
    global_connect
}
