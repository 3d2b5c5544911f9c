include = "signoff/rake.limits.toml"
design = "designs/rake.json"

[files]
synth = "build/rake/results/ihp-sg13g2/rake/base/1_2_yosys.v"
odb = "build/rake/results/ihp-sg13g2/rake/base/6_final.odb"
gds = "build/rake/results/ihp-sg13g2/rake/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rake_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_shift.sdc"]
