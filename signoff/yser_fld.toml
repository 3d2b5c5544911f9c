# The chip as built by make. Its settings are in yser_fld_base.toml, which the run of the
# kit's extra rules (yser_fld_extra.toml) shares.
include = "signoff/yser_fld_base.toml"
design = "design.json"
# The top's decks run on a 3.3 mm die with fill; every tool's time-out is doubled.
patience = 2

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

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out:
# on this die two of their parts (the front-end extras and the latch-up rules) had not
# ended after 140 minutes on one core each (yser_fld-signoff-1). The main and density
# decks run. signoff prints this on every run.
[decks]
extra_rules = false
