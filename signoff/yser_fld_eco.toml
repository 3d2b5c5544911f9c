# The chip with the three-burst pilot filter, an ECO on the closed database of the frozen
# chip (eco/layout.mk). It shares the frozen chip's settings and limits.
include = "signoff/yser_fld_base.toml"
design = "designs/yser_fld_eco.json"
patience = 2

# The functional mode adds the two-cycle path into the weight stores to the frozen
# constraints (eco/yser_fld_func.sdc).
[[mode]]
name = "func"
sdc = ["eco/yser_fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yser_fld_shift.sdc"]

[files]
synth = "build/yser_fld/results/ihp-sg13g2/yser_fld/eco/1_2_yosys.v"
odb = "build/yser_fld/results/ihp-sg13g2/yser_fld/eco/6_final.odb"
gds = "build/yser_fld/gds_eco/yser_fld.gds"

# As for the frozen chip, the kit's extra rules run in a run of their own.
[decks]
extra_rules = false

# Die, pads and pins stay as the frozen chip has them. The macros' places are held by
# scripts/macro_frozen.tcl (make eco-macro-frozen), since the placement item also counts
# every cell of the old cones that the ECO removes.
[frozen]
start = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the pilot-filter change keeps the die, the pads, the pins and the macro placement of the closed chip"

# The change's own targets. The patched cones of the weight registers hold about 1,040 cells
# (eco/cones.py on yser_fld-eco-4), and the timing repair adds some.
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_moved"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 3000
