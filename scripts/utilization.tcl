foreach name {UTIL_DESIGN UTIL_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set partitions [expr {[info exists ::env(UTIL_PARTITIONS)] ? $::env(UTIL_PARTITIONS) : ""}]
foreach file [concat $::env(UTIL_DESIGN) [lmap {master file} $partitions { set file }]] {
    if {![file exists $file]} {
        puts "FAIL setup: $file does not exist"
        exit 1
    }
}
set limit $::env(UTIL_LIMIT)

# Standard cells count without fill. Decaps are fill here, since the kit's LEF makes them
# spacers and the flow places them with the fill cells. The kit has no tap cells.
proc block_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 srams 0.0 sram_count 0 partitions {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
            dict set areas srams [expr {[dict get $areas srams] + $area}]
            dict incr areas sram_count
        } elseif {[$master isBlock]} {
            dict lappend areas partitions [list [$inst getName] [$master getName] $area]
        } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
            dict set areas cells [expr {[dict get $areas cells] + $area}]
        }
    }
    return $areas
}

# DESIGN
read_db $::env(UTIL_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [block_areas $block]

# HARDENED PARTITIONS
# At the top a hardened partition is a hard block like the SRAMs, so it counts by its
# outline, as in the core's sizing. Its own cells without fill, read from its layout, give
# the flat figure beside.
set outlines 0.0
set flat_cells [dict get $areas cells]
set flat_srams [dict get $areas srams]
set rows {}
foreach partition [dict get $areas partitions] {
    lassign $partition instance master outline
    set outlines [expr {$outlines + $outline}]
    if {![dict exists $partitions $master]} {
        puts "FAIL setup: $instance is a $master, and UTIL_PARTITIONS names no layout for it"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database [dict get $partitions $master]
    set partition_block [[$database getChip] getBlock]
    if {[$partition_block getName] ne $master} {
        puts "FAIL setup: [dict get $partitions $master] holds [$partition_block getName], not $master"
        exit 1
    }
    set inner [block_areas $partition_block]
    set flat_cells [expr {$flat_cells + [dict get $inner cells]}]
    set flat_srams [expr {$flat_srams + [dict get $inner srams]}]
    lappend rows [list "$instance outline" $outline]
    lappend rows [list "$instance cells without fill" [dict get $inner cells]]
}

set utilization [expr {([dict get $areas cells] + [dict get $areas srams] + $outlines) / $core_area}]
set flat_utilization [expr {($flat_cells + $flat_srams) / $core_area}]

# REPORT
puts [format "%-36s %14s" area um2]
foreach row [concat [list [list "[$block getName] cells without fill" [dict get $areas cells]]] \
    [list [list "[dict get $areas sram_count] SRAMs" [dict get $areas srams]]] $rows [list [list core $core_area]]] {
    puts [format "%-36s %14.1f" {*}$row]
}
puts [format "%-36s %14.4f" "utilization" $utilization]

set figures [format "%.2f%% of the core (limit %.2f%%)" [expr {100 * $utilization}] [expr {100 * $limit}]]
if {[llength $rows]} {
    puts [format "%-36s %14.4f" "with partitions by their cells" $flat_utilization]
    append figures [format "; %.2f%% with partitions by their cells" [expr {100 * $flat_utilization}]]
}
if {$utilization > $limit} {
    puts "FAIL utilization [file tail $::env(UTIL_DESIGN)]: $figures"
    exit 1
}
puts "PASS utilization [file tail $::env(UTIL_DESIGN)]: $figures"
