# The decision-point chip, a second ECO on the closed database of the pilot-filter chip
# (eco/decision/layout.mk). It shares the frozen chip's settings and limits and the
# pilot-filter chip's functional constraints. The second file is written after the ECO's
# final step (make decision-final, eco/frozen_except.tcl) and holds the except list of
# [frozen].
include = ["signoff/yser_fld_base.toml", "build/yser_fld/results/ihp-sg13g2/yser_fld/decision/frozen_except.toml"]
design = "designs/yser_fld_eco2.json"
patience = 2

[[mode]]
name = "func"
sdc = ["eco/yser_fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yser_fld_shift.sdc"]

[files]
synth = "build/yser_fld/results/ihp-sg13g2/yser_fld/decision/1_2_yosys.v"
odb = "build/yser_fld/results/ihp-sg13g2/yser_fld/decision/6_final.odb"
gds = "build/yser_fld/gds_decision/yser_fld.gds"

# The kit's extra rules run in a run of their own.
[decks]
extra_rules = false

# Die, pads, pins and every placed cell stay as the pilot-filter chip has them, save the
# cells of the old cone that the ECO removes and those that its repair resizes and the
# legaliser then moves (frozen.except, from the included file).
[frozen]
start = "build/yser_fld/results/ihp-sg13g2/yser_fld/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the decision-point change keeps the die, the pads, the pins and the placement of the closed pilot-filter chip; the excepted cells are those of the old cone that eco/apply.tcl removed and those that the repair resized and the legaliser moved"

# The change's own targets, from its cone (eco/cones.py): 35 cells that replace 4, and a
# buffer on each cone net over 300 um, three of them (eco/decision/repeaters.tcl), 38 cells
# added and 87 nets rerouted on yser_fld-decision-3 (yser_fld_eco2-signoff-3). The limits
# leave half as much again. Its repair resized nothing there and moved no cell; the
# pilot-filter chip's moved six, which the limit of cells_moved allows.
[[goal]]
figure = "cells_added"
max = 57

[[goal]]
figure = "cells_moved"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 130
