# A session holds one corner only. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)
set ::env(BLOCK_VIEW) 1

# ROUTED VIEW
# From the routed block the arcs carry its clock tree, read with parasitics extracted as
# sign-off extracts them (extract.tcl). The flow's own SPEF, with 2 ohm vias and unscaled
# capacitance, gave the rake's outputs a clock-to-output 0.11 ns shorter than flat timing
# read on the same layout (yser_fld-signoff-5, u_rake/ds_sector[2]).
set routed [expr {[info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED)}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# The top derates the block's arcs as its own cells, so the view carries no derate.
unset_timing_derate

if {$routed} {
    set_propagated_clock [all_clocks]
    source $::env(FLOW_LIB_DIR)/extract.tcl
    file mkdir $::env(ABSTRACT_DIR)
    set spef $::env(ABSTRACT_DIR)/[[ord::get_db_block] getName].spef
    extract_to $spef
    read_spef $spef.$::env(ABSTRACT_CORNER)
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
