# SETUP
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DESIGN)
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The layout's clock tree is built, so a port budget that counts from the mean clock
# arrival resolves to its register here, and write_sdc gives it as a value and a pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "wrote $::env(HANDOFF_OUT) from $::env(HANDOFF_SDC)"
