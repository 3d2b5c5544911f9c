# A session holds one corner only. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)
set ::env(BLOCK_VIEW) 1

# ROUTED VIEW
# From the routed block the arcs carry its clock tree, read with its extracted parasitics.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# The top derates the block's arcs as its own cells, so the view carries no derate.
unset_timing_derate

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}

# CLOCK LATENCY
# The top hangs the block's clock pin where the block's registers then meet its own, so the
# view's mean register latency goes beside it.
if {$routed} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
    }
    set stream [open $::env(ABSTRACT_DIR)/${design}_${corner}_latency.txt w]
    puts $stream [format "clk_core %.4f %d" [expr {$total / $count}] $count]
    close $stream
}
