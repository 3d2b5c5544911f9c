include = "signoff/yser_fld.limits.toml"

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


# OUTPUT PADS
# The output pads drive the specification's board load of 10 pF (Targets: outputs), above
# the 16 mA pad's own Liberty limit; its delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_sym_*.u_cell/pad", "u_pad_fb_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "each output pad drives the board's 10 pF load of the specification, which lies above the pad's own Liberty capacitance limit but inside its delay tables"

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

# CLOCK-DOMAIN CROSSINGS
# The schemes of the crossing table in the specification's section Clocks, resets and
# modes, and of its Resets subsection. Entries that name their targets come first, so
# that the general reset and synchroniser entries take the rest.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "spi_sck runs only inside frames, so no synchroniser clocked by it could release a reset in time; the SPI side's registers take rst_n directly, and the shifter and bit counter are also held in reset while spi_cs_n is high, so a frame always starts from reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regfile.ctrl_dp_reset", "u_regfile.ctrl_smp_reset", "u_rst_sync_dp.release_q", "u_rst_sync_smp.release_q"]
modes = ["func"]
reason = "rst_n and the DP_RESET and SMP_RESET bits assert asynchronously and are released through rst_sync in each clock domain; the feedback handshake's two sides each take the other side's reset through their own rst_sync; the FIFO word stores take no reset"

[[crossing]]
scheme = "synchroniser"
from = ["slot_strobe"]
to = ["u_smp_rx.u_strobe_sync.meta"]
reason = "the slot strobe comes from the host's system time, asynchronous to clk_sample; two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_drc_sel.fb_req", "u_fb_tx.fb_ready", "u_regfile.spi_rd_ack", "u_regfile.spi_wr_ack", "u_spi_slave.rd_req", "u_spi_slave.wr_req", "u_smp_rx.frame_err_toggle", "u_smp_rx.frame_miss_toggle", "u_smp_rx.smp_overflow_toggle", "u_smp_fifo.rd_armed", "u_smp_fifo.rd_hold", "u_smp_fifo.wr_hold", "u_smp_fifo.rd_gray", "u_smp_fifo.wr_gray", "u_smp_fifo.rd_bin[3]", "u_smp_fifo.wr_bin[3]", "u_sym_tx.u_sym_fifo.rd_armed", "u_sym_tx.u_sym_fifo.rd_hold", "u_sym_tx.u_sym_fifo.wr_hold", "u_sym_tx.u_sym_fifo.rd_gray", "u_sym_tx.u_sym_fifo.wr_gray", "u_sym_tx.u_sym_fifo.rd_bin[4]", "u_sym_tx.u_sym_fifo.wr_bin[4]"]
reason = "request and acknowledge toggles of the SPI and feedback handshakes, status event toggles, the FIFOs' flags and Gray pointers, each through sync2; a pointer's top bit is the same in Gray and binary code, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.store", "u_sym_tx.u_sym_fifo.store"]
reason = "FIFO words, read in the other domain only below the write pointer that its synchroniser brings over"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.spi_rd_data", "u_spi_slave.wr_addr", "u_spi_slave.rd_addr", "u_spi_slave.wr_data", "u_drc_sel.fb_drc", "u_drc_sel.fb_word"]
reason = "handshake data, held by its sender from the request toggle until the acknowledge, and taken by the receiver on the synchronised toggle"

[[crossing]]
scheme = "static"
from = ["u_rake.ds_finger[3]", "u_rake.pil_stream[4]"]
reason = "with six fingers the rake's finger number never reaches 8 and its stream number never reaches 16, so these output bits are constant 0 in the rake; its timing view gives them no arc"

[[crossing]]
scheme = "other"
from = ["smp_data"]
to = ["u_rake.scan_in"]
modes = ["func"]
reason = "smp_data[3:0] are the scan inputs; the rake's flops read scan_in only while scan_en is high, which the functional mode holds low"
