# PIN SIDES

# Constrain the ports that match patterns to one edge (top, bottom, left or right).
# Each bus keeps its bits together and in order.
proc pins_on_edge {edge patterns} {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        error "pins_on_edge $edge: no port matches $patterns"
    }
    set buses {}
    foreach port $ports {
        set name [get_full_name $port]
        regsub {\[[0-9]+\]$} $name {} bus
        dict lappend buses $bus $name
    }
    dict for {bus bits} $buses {
        set ordered [lsort -dictionary $bits]
        if {[llength $ordered] > 1} {
            set_io_pin_constraint -region $edge:* -pin_names $ordered -group -order
        } else {
            set_io_pin_constraint -region $edge:* -pin_names $ordered
        }
    }
    return [llength $ports]
}

# Fail on a signal port that no edge has taken, since place_pins would put it anywhere.
proc check_pins_constrained {constrained} {
    set total 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr total
        }
    }
    if {$constrained != $total} {
        error "pin sides cover $constrained of $total signal ports"
    }
}
