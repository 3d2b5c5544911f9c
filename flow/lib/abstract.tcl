# A session holds one corner only. With several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DESIGN)
set ::env(BLOCK_VIEW) 1
read_sdc $::env(ABSTRACT_SDC)

# The top derates the block's arcs as its own cells, so the view carries no derate.
unset_timing_derate

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
