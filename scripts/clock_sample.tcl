set failures {}

foreach name {CLOCK_DESIGN CLOCK_CORNER CLOCK_SDC CLOCK_BLOCK_LIBS CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_DESIGN) $::env(CLOCK_SDC) $spef] {
    if {![file exists $file]} {
        puts "FAIL setup: $file does not exist"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set clock_name clk_sample
set listed 10

# The kit has no fast SRAM view at -40 C, so the fast corner takes the one at -55 C.
set io_corners {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C}
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $io_corners $corner]} {
    puts "FAIL setup: no corner $corner, only [dict keys $io_corners]"
    exit 1
}

# DESIGN
read_db $::env(CLOCK_DESIGN)
set block [ord::get_db_block]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match RM_IHPSG13_* [$master getName]]} {
            lappend libs $kit/sg13g2_sram/lib/[$master getName]_[dict get $sram_corners $corner].lib
        }
    }
}
foreach lib [concat $libs $::env(CLOCK_BLOCK_LIBS)] {
    if {![file exists $lib]} {
        puts "FAIL setup: $lib does not exist"
        exit 1
    }
    read_liberty $lib
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        lappend failures "design: [$inst getName] ([$master getName]) has no Liberty view"
    }
}

# PARASITICS
if {$spef ne ""} {
    set parasitics "parasitics from [file tail $spef]"
    if {[file mtime $spef] < [file mtime $::env(CLOCK_DESIGN)]} {
        lappend failures "parasitics: $spef is older than $::env(CLOCK_DESIGN)"
    }
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            lappend failures "parasitics: $line"
        }
    }
} else {
    set parasitics "ESTIMATE from placement parasitics"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# CONSTRAINTS
# Sign-off reads the SDC with the tree built and without SCAN_ENABLE_FREE, which is the
# flow's setting for hold repair.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(CLOCK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend failures "constraints: $line"
    }
}
set_propagated_clock [all_clocks]
set clock [get_clocks $clock_name]
set half_period [expr {[get_property $clock period] / 2.0}]

# HARDENED BLOCKS
# A block seen through its Liberty view hides its tree. Where clk_sample enters one, the
# sinks behind it need the flat netlist, which this measure does not read.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {$clock_name in [lmap other [get_property $pin clocks] { get_name $other }]} {
            lappend failures "blocks: $clock_name reaches [get_full_name $pin]"
        }
    }
}

# PAD
# The pad's input pin is the reference, so the pad cell counts in the insertion and the
# board's driving cell does not.
set pad_pins {}
foreach iterm [[[$block findBTerm $clock_name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        lappend pad_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
if {[llength $pad_pins] != 1} {
    puts "FAIL pad: $clock_name reaches [llength $pad_pins] pad cells, not one"
    exit 1
}
set pad_pin [lindex $pad_pins 0]
set pad_arrival(max,rise) [get_property $pad_pin arrival_max_rise]
set pad_arrival(max,fall) [expr {[get_property $pad_pin arrival_max_fall] - $half_period}]
set pad_arrival(min,rise) [get_property $pad_pin arrival_min_rise]
set pad_arrival(min,fall) [expr {[get_property $pad_pin arrival_min_fall] - $half_period}]
puts "pad [get_full_name $pad_pin]: rise arrives [format %.3f $pad_arrival(max,rise)] ns after the edge at the port"

# SINKS
# Each sink's insertion is its late arrival less the pad's, taken at the edge that clocks
# it. Min and max use the same derate, so the skew is the tree's own spread.
set sinks {}
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set clocks [lmap other [get_property $pin clocks] { get_name $other }]
        if {$clocks ne [list $clock_name]} {
            lappend failures "sinks: $name is clocked by [join $clocks {, }]"
            continue
        }
        set arrival [get_property $pin arrival_max_$edge]
        if {$edge eq "fall"} {
            set arrival [expr {$arrival - $half_period}]
        }
        if {$arrival < 0 || $arrival >= $half_period} {
            lappend failures "sinks: $name takes the opposite edge of $clock_name"
            continue
        }
        set early [get_property $pin arrival_min_$edge]
        if {$edge eq "fall"} {
            set early [expr {$early - $half_period}]
        }
        lappend sinks [list [expr {$arrival - $pad_arrival(max,$edge)}] [expr {$early - $pad_arrival(min,$edge)}] $name]
    }
}
if {![llength $sinks]} {
    puts "FAIL sinks: $clock_name reaches no register"
    exit 1
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set latest [lindex $sinks 0 0]
set earliest [lindex $sinks end 0]
set skew [expr {$latest - $earliest}]
set earliest_early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]

puts [format "\n%9s %9s  %s" late early "latest sinks of $clock_name"]
foreach sink [lrange $sinks 0 [expr {$listed - 1}]] {
    puts [format "%9.3f %9.3f  %s" {*}$sink]
}
puts [format "\n%9s %9s  %s" late early "earliest sinks of $clock_name"]
foreach sink [lrange $sinks end-[expr {$listed - 1}] end] {
    puts [format "%9.3f %9.3f  %s" {*}$sink]
}
puts [format "\nwith OCV, latest late less earliest early: %.3f ns" [expr {$latest - $earliest_early}]]

if {$latest > $insertion_limit} {
    lappend failures [format "insertion: %.3f ns at %s, limit %.3f ns" $latest [lindex $sinks 0 2] $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew: %.3f ns between %s and %s, limit %.3f ns" $skew [lindex $sinks 0 2] [lindex $sinks end 2] $skew_limit]
}

# VERDICT
set figures [format "%d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limits %.3f and %.3f ns); %s" \
    [llength $sinks] $earliest $latest $skew $insertion_limit $skew_limit $parasitics]
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "FAIL $clock_name $corner: $figures"
    exit 1
}
puts "PASS $clock_name $corner: $figures"
