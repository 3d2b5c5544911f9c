# The chip with the three-burst pilot filter, an ECO on the closed database of the frozen
# chip (eco/layout.mk). It shares the frozen chip's settings and limits. The second file is
# written after the ECO's final step (make eco-final, eco/frozen_except.tcl): it holds the
# except list of [frozen], and must exist before this file is read.
include = ["signoff/yser_fld_base.toml", "build/yser_fld/results/ihp-sg13g2/yser_fld/eco/frozen_except.toml"]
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

# Die, pads, pins and every placed cell stay as the frozen chip has them, save the cells of
# the old cones that the ECO removes and those that its repair resizes and the legaliser then
# moves (frozen.except, from the included file). The placement
# item leaves out the pad ring's corners and fillers, which scripts/macro_frozen.tcl holds
# (make eco-macro-frozen).
[frozen]
start = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the pilot-filter change keeps the die, the pads, the pins and the placement of the closed chip; the excepted cells are those of the old cones that eco/apply.tcl removed and those that the repair resized and the legaliser moved"

# The change's own targets. With S and N on the three-burst filter the patched cones hold
# 2,587 cells (eco/cones.py on the second build's closed database): the weights' adder trees
# and stores as before, and now also N's sum, the squarer's schedule and the RAM port's new
# write data and addresses. About 170 fanout buffers go in with them, and the timing repair
# adds some; the changed nets, 3,726 with the buffers', are rerouted with those that the
# repair touches, 5,865 in all on yser_fld-pilot-14 (yser_fld_eco-signoff-7). The limits were
# 1,600 cells and 3,000 nets while the change gave the weights alone (1,040 cells in the
# cones).
[[goal]]
figure = "cells_added"
max = 3200

# The repair only resizes cells, and the legaliser moves those that no longer fit: 1 on
# yser_fld-pilot-5 and 6 of 8 resized on yser_fld-pilot-15. 30 leaves five times the last
# count; the earlier 2,000 set no target.
[[goal]]
figure = "cells_moved"
max = 30

[[goal]]
figure = "nets_rerouted"
max = 6500
