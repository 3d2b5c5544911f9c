include = "signoff/yser_fld.limits.toml"
design = "design.json"

[files]
synth = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/1_2_yosys.v"
odb = "build/yser_fld/results/ihp-sg13g2/yser_fld/base/6_final.odb"
gds = "build/yser_fld/gds/yser_fld.gds"

[[mode]]
name = "func"
sdc = ["constraints/yser_fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yser_fld_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The hardened rake, by the views its own flow writes.
[[macro]]
name = "rake"
lef = "build/rake/abstract/rake.lef"
gds = "build/rake/results/ihp-sg13g2/rake/base/6_final.gds"
lib = { slow = "build/rake/abstract/rake_slow.lib", typical = "build/rake/abstract/rake_typ.lib", fast = "build/rake/abstract/rake_fast.lib" }

# SCAN
# The chains pass through the rake and leave on sym_data[3:0] through a mux on test_mode,
# where the RTL drives 0 in test mode. Compared with both held at 0, those outputs match.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, lock-up latches and the scan output muxes are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock branch to the next"
