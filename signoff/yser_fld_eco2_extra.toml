# The kit's extra rules on the decision-point chip's sealed, filled GDS, in a run of their own, with
# the same time-outs as the frozen chip's (signoff/yser_fld_extra.toml).
include = "signoff/yser_fld_base.toml"
design = "designs/yser_fld_eco2.json"
patience = 8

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

[decks]
extra_rules = true
