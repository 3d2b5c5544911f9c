# A hand-off SDC must load in a plain STA session on the netlist, with no script of the
# sign-off command. In OpenROAD the script reads the final database, and with the project's
# SDC (CHECK_REFERENCE=1) it lists the port slacks that the hand-off file must give there.
proc fail {message} {
    puts "FAIL $message"
    exit 1
}
set reference [expr {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE)}]

# SOURCES NOTHING
set stream [open $::env(CHECK_SDC)]
set text [read $stream]
close $stream
if {!$reference} {
    foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
        if {[regexp -line "(^|\[\[ \t;\])$word\\M" $text]} {
            fail "$::env(CHECK_SDC) calls $word"
        }
    }
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {[info commands read_db] ne ""} {
    read_db $::env(CHECK_DESIGN)
} else {
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_TOP)
}
if {$reference} {
    set ::clock_tree_built 1
}
read_spef $::env(CHECK_SPEF)
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "read_sdc $::env(CHECK_SDC): $message"
}

# PORT SLACKS
set listing [open $::env(CHECK_LISTING) w]
set count 0
# The clock ports are left out: their paths are the clock tree, not a port budget.
set names {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend names [get_full_name $port]
}
foreach name [lsort $names] {
    set port [get_ports $name]
    foreach {side key} {max setup min hold} {
        # A search frees the paths of the one before, so each is read at once.
        foreach end {-from -to} {
            foreach path [find_timing_paths -path_delay $side $end $port] {
                puts $listing [format "%s %s %.4f" $name $key [get_property $path slack]]
                incr count
            }
        }
    }
}
close $listing
if {$count == 0} {
    fail "no timed port path"
}
puts "PASS $::env(CHECK_SDC): $count port paths listed in $::env(CHECK_LISTING)"
