# CELL COUNT

proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] ne "CORE"} {
        return physical
    }
    if {[$master findMTerm SCD] ne "NULL" || ([$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL")} {
        return flop
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return clock_gate
    }
    if {[string match *_buf_* $name] || [string match *_dlygate* $name]} {
        return buffer
    }
    if {[string match *_tie* $name]} {
        return tie
    }
    return logic
}

# Count cells and area by class. Buffers are counted apart, since synthesis and repair add
# them in numbers that say little about the logic.
proc write_cell_count {file} {
    set count {}
    set area {}
    foreach class {logic flop clock_gate tie buffer macro physical} {
        dict set count $class 0
        dict set area $class 0.0
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set class [cell_class $master]
        dict incr count $class
        dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set cells 0
    set cell_area 0.0
    set stream [open $file w]
    puts $stream [format "%-12s %8s %12s" class cells area_um2]
    foreach class {logic flop clock_gate tie buffer macro physical} {
        puts $stream [format "%-12s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
        if {$class in {logic flop clock_gate tie}} {
            incr cells [dict get $count $class]
            set cell_area [expr {$cell_area + [dict get $area $class]}]
        }
    }
    puts $stream [format "%-12s %8d %12.1f" without_buffers $cells $cell_area]
    close $stream
    utl::info FLW 903 "[file tail $file]: $cells cells without buffers, [format %.0f $cell_area] um2."
}

# TIMING

proc time_ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc write_paths {stream path_ends} {
    puts $stream [format "%9s %6s  %s" slack_ns depth "startpoint -> endpoint"]
    foreach path_end $path_ends {
        set path [$path_end path]
        set start [[$path start_path] pin]
        set end [$path_end pin]
        set cells {}
        foreach pin [$path pins] {
            if {$pin eq $start} {
                break
            }
            set inst [$pin instance]
            if {$inst ne [$end instance]} {
                dict set cells [get_full_name $inst] 1
            }
        }
        puts $stream [format "%9s %6d  %s -> %s" [time_ns [$path_end slack]] [dict size $cells] [get_full_name $start] [get_full_name $end]]
    }
}

# Slack at the slow corner and the worst paths, each with its start, end and the number of
# cells between them: first over all endpoints, then between registers alone.
proc write_timing_summary {file {count 20}} {
    set stream [open $file w]
    puts $stream "wns_ns [format %.3f [worst_slack -max -scene slow]]"
    puts $stream "tns_ns [format %.3f [total_negative_slack -max -scene slow]]"
    puts $stream "hold_ns [format %.3f [worst_slack -min -scene fast]]"
    puts $stream ""
    write_paths $stream [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    puts $stream ""
    write_paths $stream [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    close $stream
}
