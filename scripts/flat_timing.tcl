set failures {}

foreach name {FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_RAKE_NETLIST FLAT_RAKE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_RAKE_NETLIST FLAT_RAKE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "FAIL setup: $::env($name) does not exist"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode [file rootname [file tail $::env(FLAT_SDC)]]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]

# The kit has no fast SRAM view at -40 C, so the fast corner takes the one at -55 C.
set io_corners {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C}
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $io_corners $corner]} {
    puts "FAIL setup: no corner $corner, only [dict keys $io_corners]"
    exit 1
}

# LIBRARIES
# The Liberty that the flow and sign-off read: the flow platform's standard cells (revision
# 0.1.3; the kit's own copy, 0.1.4, read the path u_smp_fifo.rd_empty to u_smp_buf.write_word[4]
# 0.159 ns slower than sign-off on the same layout, yser_fld-signoff-6), the kit's pads, and
# each SRAM's view from the platform where it has one, else from the kit.
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    puts "FAIL setup: FLOW_HOME is not set"
    exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libs [list $platform/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_corners $corner].lib]
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_RAKE_NETLIST)] {
    set stream [open $netlist]
    foreach sram [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]] {
        set view ${sram}_[dict get $sram_corners $corner].lib
        if {[file exists $platform/$view]} {
            lappend libs $platform/$view
        } else {
            lappend libs $kit/sg13g2_sram/lib/$view
        }
    }
    close $stream
}
foreach lib [lsort -unique $libs] {
    if {![file exists $lib]} {
        puts "FAIL setup: $lib does not exist"
        exit 1
    }
    read_liberty $lib
}

# NETLISTS
# Pad-ring cells without a timing view (bond pads, corners, spacers) become empty boxes.
# Any other missing module fails, the rake's above all.
set stream [open $::env(FLAT_RAKE_NETLIST)]
set found [regexp {\mmodule\s+(\w+)} [read $stream] -> rake_module]
close $stream
if {!$found} {
    puts "FAIL netlist: $::env(FLAT_RAKE_NETLIST) holds no module"
    exit 1
}

sta::redirect_string_begin
set status [catch {
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_RAKE_NETLIST)
    link_design yser_fld
} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
    puts "FAIL netlist: $error"
    exit 1
}
foreach line [split $messages "\n"] {
    if {[regexp {module (\S+) not found} $line -> module] && [string match {bondpad_*} $module]} continue
    if {[regexp {module (\S+) not found} $line -> module] && [regexp {^sg13g2_(Corner|Filler\d+)$} $module]} continue
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "netlist: $line"
    }
}

set rake [get_cells -quiet * -filter "ref_name == $rake_module"]
if {[llength $rake] != 1} {
    puts "FAIL netlist: [llength $rake] instances of $rake_module in the top, not one"
    exit 1
}
set rake_instance [get_full_name $rake]

# PARASITICS
# Each level's SPEF must come from the same layout as its netlist. A SPEF older than its
# netlist belongs to an earlier layout.
foreach {netlist spef} [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_RAKE_NETLIST) $::env(FLAT_RAKE_SPEF)] {
    if {[file mtime $spef] < [file mtime $netlist]} {
        lappend failures "parasitics: $spef is older than $netlist"
    }
}

sta::redirect_string_begin
set status [catch {
    read_spef $::env(FLAT_TOP_SPEF)
    read_spef -path $rake_instance $::env(FLAT_RAKE_SPEF)
} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
    puts "FAIL parasitics: $error"
    exit 1
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "parasitics: $line"
    }
}

# A driver may lack parasitics only where no wire was routed: an output that drives
# nothing (the tree's dummy loads), or the bond connection between a port and its pad.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set section ""
set excused 0
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        if {$section eq "partially unannotated" && $count > 0} {
            lappend failures "parasitics: $count drivers reach only some of their loads"
        }
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            if {[llength [get_ports -quiet $name]]} {
                incr excused
            } else {
                lappend failures "parasitics: no pin or port $name"
            }
            continue
        }
        set net [get_nets -quiet -of_objects $pins]
        if {$net in {"" NULL} || [llength [get_ports -quiet -of_objects $net]] || [llength [get_pins -quiet -of_objects $net]] < 2} {
            incr excused
            continue
        }
        lappend failures "parasitics: $name drives a net without parasitics"
        continue
    }
    if {$section eq "partially unannotated" && [regexp {^  ?\S+$} $line]} {
        puts "partly annotated:$line"
        continue
    }
    lappend failures "parasitics: unread line in the annotation report: $line"
}
puts "parasitics: $excused drivers without a routed wire (ports, dummy loads)"

# EXCEPTIONS AT THE RAKE EDGE
# An exception that ends on a rake pin was written for the rake's Liberty view. The flat
# netlist has no endpoint there, so it is applied through that pin to the registers
# behind it. The command is called through eval, because OpenSTA lists the caller's command
# words to find the SDC line and can't read an expanded argument.
proc hierarchical_pins {objects} {
    if {![llength $objects]} {
        return 0
    }
    foreach object $objects {
        if {[catch {get_property $object is_hierarchical} hierarchical] || !$hierarchical} {
            return 0
        }
    }
    return 1
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set index [lsearch -exact $args -to]
        if {$index >= 0 && [hierarchical_pins [lindex $args $index+1]]} {
            lset args $index -through
            puts "COMMAND through [join [lmap pin [lindex $args $index+1] { get_full_name $pin }]]"
        }
        eval [linsert $args 0 ::sdc_COMMAND]
    }]
}

# CONSTRAINTS
# Sign-off reads the SDC with the tree built and without SCAN_ENABLE_FREE, which is the
# flow's setting for hold repair.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(FLAT_SDC)} error]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
    puts "FAIL constraints: $error"
    exit 1
}
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures "constraints: $line"
    }
}
set_propagated_clock [all_clocks]

# TIMING
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -digits 3 -format full_clock_expanded

set slacks {}
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        lappend failures "$check: no constrained path"
        continue
    }
    dict set slacks $check [format "WNS %.3f TNS %.3f" $worst $total]
    if {$worst < 0} {
        lappend failures "$check slack: WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns"
    }
}

# PATHS ACROSS THE RAKE EDGE
set edge [get_pins $rake_instance/*]
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $edge -path_delay $side -group_path_count $path_count -sort_by_slack]
    if {![llength $ends]} {
        lappend failures "$check: no path crosses the rake edge"
        continue
    }
    puts [format "\n%-6s %9s  %s" $check slack "startpoint -> endpoint across $rake_instance"]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
        puts [format "%-6s %9.3f  %s -> %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    dict set slacks "rake edge $check" [format %.3f [get_property [lindex $ends 0] slack]]
    report_checks -through $edge -path_delay $side -digits 3 -format full_clock_expanded
}

# VERDICT
set figures [join [lmap {name value} $slacks { string cat $name " " $value }] ", "]
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "FAIL flat $mode $corner: $figures (ns)"
    exit 1
}
puts "PASS flat $mode $corner: $figures (ns)"
