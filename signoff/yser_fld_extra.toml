# The kit's extra rules on the top's sealed, filled GDS, in a run of their own. On this die
# two of their parts had not ended after 140 minutes at a patience of 2 (yser_fld-signoff-1),
# so every tool's time-out is eight times the default here.
include = "signoff/yser_fld_base.toml"
design = "design.json"
patience = 8

[[mode]]
name = "func"
sdc = ["constraints/yser_fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yser_fld_shift.sdc"]

[files]
synth = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/1_2_yosys.v"
odb = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/6_final.odb"
gds = "build/yser_fld/gds/yser_fld.gds"

[decks]
extra_rules = true
