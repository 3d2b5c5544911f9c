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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ds_finger[3]", "pil_stream[4]"]
reason = "the finger fields are sized for twelve fingers, and with FINGERS = 6 their top bit is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the register bus is 16 bits wide and the widest finger register (FDELAY) has 10"

# PORT BUDGETS
# The rake's share of each path that crosses its edge; the top holds the rest.
[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [0.0, 3.391]

[[timing.port]]
name = ["rd_valid", "rd_addr*"]
modes = ["func"]
output_ns = [0.0, 5.086]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 2.543]

[[timing.port]]
name = ["cfg_wr", "cfg_addr*", "cfg_wdata*", "tb_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.239]

[[timing.port]]
name = ["cfg_rdata*", "pil_*", "ds_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.239]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The rake is tested where it stands, in the top's bench, which needs the chip's SRAMs and
# pad cells.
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
