foreach name {FROZEN_START FROZEN_FINAL} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or does not exist"
        exit 1
    }
}

# MACROS AND PADS
# Every block, pad and pad-ring cell of the start database, by place and orientation.
proc macro_places {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set places [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isPad] && ![string match RM_* [$master getName]]} {
            continue
        }
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    odb::dbDatabase_destroy $db
    return $places
}

set start [macro_places $::env(FROZEN_START)]
set final [macro_places $::env(FROZEN_FINAL)]
set failures {}
dict for {name place} $start {
    if {![dict exists $final $name]} {
        lappend failures "$name is gone"
    } elseif {[lrange [dict get $final $name] 0 3] ne [lrange $place 0 3]} {
        lappend failures "$name moved: [lrange $place 0 3] to [lrange [dict get $final $name] 0 3]"
    }
}
dict for {name place} $final {
    if {![dict exists $start $name]} {
        lappend failures "$name is new"
    }
}
if {[dict size $start] == 0} {
    lappend failures "no macro or pad in $::env(FROZEN_START)"
}
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FAIL macro placement: [llength $failures] of [dict size $start] macros and pads changed"
    exit 1
}
puts "PASS macro placement: [dict size $start] macros and pads in place"
