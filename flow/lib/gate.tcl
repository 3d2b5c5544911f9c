set failures {}

foreach name {GATE_DESIGN GATE_SDC GATE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}

# DESIGN
foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_db $::env(GATE_DESIGN)
set block [ord::get_db_block]

# CONSTRAINTS
utl::teeStringBegin
read_sdc $::env(GATE_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
        lappend failures "constraints: $line"
    }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    lappend failures "check_setup: [lindex [split $messages "\n"] 0]"
}

# MACROS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro: $name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $pitch != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        lappend failures "macro: $name is off the site grid"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
}

# SUPPLY
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# The cells are legalized in memory only, so that the grid check sees them on its rails.
if {[catch {detailed_placement} error] || [catch {check_placement -verbose} error]} {
    lappend failures "placement: $error"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        utl::teeStringBegin
        set status [catch {check_power_grid -net [$net getName]} error]
        set messages [utl::teeStringEnd]
        if {$status || [regexp {\[WARNING PSM-} $messages]} {
            lappend failures "supply: [$net getName] grid check: [lindex [split [string trim "$error $messages"] "\n"] 0]"
        }
    }
}

foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "[file tail $::env(GATE_SDC)] on [file tail $::env(GATE_DESIGN)]: [llength $failures] failures"
    exit 1
}
puts "PASS [file tail $::env(GATE_SDC)] on [file tail $::env(GATE_DESIGN)]"
