// Yser-FLD top level with the pad ring, clock muxes and reset synchronizers.
module yser_fld (
  input  wire        clk_sample,
  // Lint misses the reads of this bus through its per-bit inout pad pins.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        smp_frame,
  output wire [7:0]  sym_data,
  output wire        sym_valid,
  output wire        sym_hslot,
  output wire [3:0]  fb_drc,
  output wire        fb_rpc,
  output wire        fb_strobe,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        slot_strobe,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        spi_miso,
  output wire        irq
);

  import fld_pkg::*;

  // SIGNAL PADS
  logic clk_sample_in;
  logic [7:0] smp_data_in;
  logic smp_frame_in;
  logic clk_core_in;
  logic rst_n_in;
  logic spi_sck_in;
  logic spi_cs_n_in;
  logic spi_mosi_in;
  logic slot_strobe_in;
  logic test_mode_in;
  logic scan_en_in;
  logic [7:0] sym_data_out;
  logic sym_valid_out;
  logic sym_hslot_out;
  logic [3:0] fb_drc_out;
  logic fb_rpc_out;
  logic fb_strobe_out;
  logic spi_miso_out;
  logic irq_out;

  // The kit declares every pad pin inout, also on the input cell, which only reads it.
  /* verilator lint_off ASSIGNIN */
  pad_in u_pad_clk_sample (
    .pad  (clk_sample),
    .core (clk_sample_in)
  );

  pad_in u_pad_smp_data_0 (
    .pad  (smp_data[0]),
    .core (smp_data_in[0])
  );

  pad_in u_pad_smp_data_1 (
    .pad  (smp_data[1]),
    .core (smp_data_in[1])
  );

  pad_in u_pad_smp_data_2 (
    .pad  (smp_data[2]),
    .core (smp_data_in[2])
  );

  pad_in u_pad_smp_data_3 (
    .pad  (smp_data[3]),
    .core (smp_data_in[3])
  );

  pad_in u_pad_smp_data_4 (
    .pad  (smp_data[4]),
    .core (smp_data_in[4])
  );

  pad_in u_pad_smp_data_5 (
    .pad  (smp_data[5]),
    .core (smp_data_in[5])
  );

  pad_in u_pad_smp_data_6 (
    .pad  (smp_data[6]),
    .core (smp_data_in[6])
  );

  pad_in u_pad_smp_data_7 (
    .pad  (smp_data[7]),
    .core (smp_data_in[7])
  );

  pad_in u_pad_smp_frame (
    .pad  (smp_frame),
    .core (smp_frame_in)
  );

  pad_out u_pad_sym_data_0 (
    .core (sym_data_out[0]),
    .pad  (sym_data[0])
  );

  pad_out u_pad_sym_data_1 (
    .core (sym_data_out[1]),
    .pad  (sym_data[1])
  );

  pad_out u_pad_sym_data_2 (
    .core (sym_data_out[2]),
    .pad  (sym_data[2])
  );

  pad_out u_pad_sym_data_3 (
    .core (sym_data_out[3]),
    .pad  (sym_data[3])
  );

  pad_out u_pad_sym_data_4 (
    .core (sym_data_out[4]),
    .pad  (sym_data[4])
  );

  pad_out u_pad_sym_data_5 (
    .core (sym_data_out[5]),
    .pad  (sym_data[5])
  );

  pad_out u_pad_sym_data_6 (
    .core (sym_data_out[6]),
    .pad  (sym_data[6])
  );

  pad_out u_pad_sym_data_7 (
    .core (sym_data_out[7]),
    .pad  (sym_data[7])
  );

  pad_out u_pad_sym_valid (
    .core (sym_valid_out),
    .pad  (sym_valid)
  );

  pad_out u_pad_sym_hslot (
    .core (sym_hslot_out),
    .pad  (sym_hslot)
  );

  pad_out u_pad_fb_drc_0 (
    .core (fb_drc_out[0]),
    .pad  (fb_drc[0])
  );

  pad_out u_pad_fb_drc_1 (
    .core (fb_drc_out[1]),
    .pad  (fb_drc[1])
  );

  pad_out u_pad_fb_drc_2 (
    .core (fb_drc_out[2]),
    .pad  (fb_drc[2])
  );

  pad_out u_pad_fb_drc_3 (
    .core (fb_drc_out[3]),
    .pad  (fb_drc[3])
  );

  pad_out u_pad_fb_rpc (
    .core (fb_rpc_out),
    .pad  (fb_rpc)
  );

  pad_out u_pad_fb_strobe (
    .core (fb_strobe_out),
    .pad  (fb_strobe)
  );

  pad_in u_pad_clk_core (
    .pad  (clk_core),
    .core (clk_core_in)
  );

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_in)
  );

  pad_in u_pad_spi_sck (
    .pad  (spi_sck),
    .core (spi_sck_in)
  );

  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_in)
  );

  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_in)
  );

  pad_in u_pad_slot_strobe (
    .pad  (slot_strobe),
    .core (slot_strobe_in)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_in)
  );

  pad_out u_pad_spi_miso (
    .core (spi_miso_out),
    .pad  (spi_miso)
  );

  pad_out u_pad_irq (
    .core (irq_out),
    .pad  (irq)
  );

  /* verilator lint_on ASSIGNIN */

  // SUPPLY PADS
  (* keep *) pad_vdd u_pad_vdd_n ();
  (* keep *) pad_vss u_pad_vss_n ();
  (* keep *) pad_iovdd u_pad_iovdd_n ();
  (* keep *) pad_iovss u_pad_iovss_n ();

  (* keep *) pad_vdd u_pad_vdd_w ();
  (* keep *) pad_vss u_pad_vss_w ();
  (* keep *) pad_iovdd u_pad_iovdd_w ();
  (* keep *) pad_iovss u_pad_iovss_w ();

  (* keep *) pad_vdd u_pad_vdd_e ();
  (* keep *) pad_vss u_pad_vss_e ();
  (* keep *) pad_iovdd u_pad_iovdd_e ();
  (* keep *) pad_iovss u_pad_iovss_e ();

  (* keep *) pad_vdd u_pad_vdd_s0 ();
  (* keep *) pad_vss u_pad_vss_s0 ();
  (* keep *) pad_iovdd u_pad_iovdd_s0 ();
  (* keep *) pad_iovss u_pad_iovss_s0 ();

  (* keep *) pad_vdd u_pad_vdd_s1 ();
  (* keep *) pad_vss u_pad_vss_s1 ();
  (* keep *) pad_iovdd u_pad_iovdd_s1 ();
  (* keep *) pad_iovss u_pad_iovss_s1 ();
  // CLOCKS
  // In test mode both muxes pass clk_core, so shift and capture run on one clock.
  logic clk_smp;
  logic clk_spi;

  clk_mux u_clk_sample_mux (
    .clk0    (clk_sample_in),
    .clk1    (clk_core_in),
    .sel     (test_mode_in),
    .clk_out (clk_smp)
  );

  clk_mux u_spi_sck_mux (
    .clk0    (spi_sck_in),
    .clk1    (clk_core_in),
    .sel     (test_mode_in),
    .clk_out (clk_spi)
  );

  // RESETS
  // The reset bits come from the register file already gated off in test mode. The sample
  // receiver also restarts on a datapath reset, and its status toggles and strobe
  // synchronizer keep their state through both reset bits.
  logic dp_reset;
  logic smp_reset;
  logic core_rst_n;                        // registers, rst_n alone
  logic dp_rst_n;                          // core datapath
  logic smp_rst_n;                         // sample domain
  logic rx_rst_n;                          // sample receiver
  logic smp_status_rst_n;                  // sample status, rst_n alone

  rst_sync u_rst_sync_core (
    .clk       (clk_core_in),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode_in),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_rst_sync_dp (
    .clk       (clk_core_in),
    .rst_n_in  (rst_n_in & ~dp_reset),
    .test_mode (test_mode_in),
    .rst_n_out (dp_rst_n)
  );

  rst_sync u_rst_sync_smp (
    .clk       (clk_smp),
    .rst_n_in  (rst_n_in & ~smp_reset),
    .test_mode (test_mode_in),
    .rst_n_out (smp_rst_n)
  );

  rst_sync u_rst_sync_rx (
    .clk       (clk_smp),
    .rst_n_in  (rst_n_in & ~smp_reset & ~dp_reset),
    .test_mode (test_mode_in),
    .rst_n_out (rx_rst_n)
  );

  rst_sync u_rst_sync_smp_status (
    .clk       (clk_smp),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode_in),
    .rst_n_out (smp_status_rst_n)
  );

  // SCAN
  // The flow stitches the chains and replaces the tie on scan_out_int.
  logic [3:0] scan_out_int;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] rake_scan_out;               // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] sym_data_func;

  assign scan_out_int = 4'd0;
  assign sym_data_out[7:4] = sym_data_func[7:4];
  assign sym_data_out[3:0] = test_mode_in ? scan_out_int : sym_data_func[3:0];

  // SAMPLE INPUT
  logic        smp_fifo_wr;
  logic [32:0] smp_fifo_wdata;
  logic        smp_fifo_full;
  logic        smp_fifo_rd;
  logic [32:0] smp_fifo_rdata;
  logic        smp_fifo_empty;
  logic        frame_err_toggle;
  logic        frame_miss_toggle;
  logic        smp_overflow_toggle;

  smp_rx u_smp_rx (
    .clk                 (clk_smp),
    .rst_n               (rx_rst_n),
    .status_rst_n        (smp_status_rst_n),
    .smp_data            (smp_data_in),
    .smp_frame           (smp_frame_in),
    .slot_strobe         (slot_strobe_in),
    .fifo_full           (smp_fifo_full),
    .fifo_wr             (smp_fifo_wr),
    .fifo_data           (smp_fifo_wdata),
    .frame_err_toggle    (frame_err_toggle),
    .frame_miss_toggle   (frame_miss_toggle),
    .smp_overflow_toggle (smp_overflow_toggle)
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (3)
  ) u_smp_fifo (
    .wr_clk   (clk_smp),
    .wr_rst_n (rx_rst_n),
    .wr_en    (smp_fifo_wr),
    .wr_data  (smp_fifo_wdata),
    .wr_full  (smp_fifo_full),
    .rd_clk   (clk_core_in),
    .rd_rst_n (dp_rst_n),
    .rd_en    (smp_fifo_rd),
    .rd_data  (smp_fifo_rdata),
    .rd_empty (smp_fifo_empty)
  );

  // DECIMATOR, RING AND TIME BASE
  logic              armed;
  logic              aligned;
  logic              align;
  logic              tag_check;
  logic [CHIP_W-1:0] tag_chip;
  logic              dec_valid;
  logic [1:0]        dec_quarter;
  logic [31:0]       dec_data;
  logic [6:0]        frame_cycle;
  logic [CHIP_W-1:0] wr_chip;
  logic              wr_done;
  logic [CHIP_W-1:0] wr_done_chip;
  logic              buf_overflow;
  logic              buf_underflow;
  logic              strobe_err;
  logic              resync;
  logic              rd_valid;
  logic [11:0]       rd_addr;
  logic [63:0]       rd_data;

  hbf_decim u_hbf_decim (
    .clk         (clk_core_in),
    .rst_n       (dp_rst_n),
    .fifo_data   (smp_fifo_rdata),
    .fifo_empty  (smp_fifo_empty),
    .fifo_rd     (smp_fifo_rd),
    .armed       (armed),
    .align       (align),
    .tag_check   (tag_check),
    .tag_chip    (tag_chip),
    .dec_valid   (dec_valid),
    .dec_quarter (dec_quarter),
    .dec_data    (dec_data)
  );

  smp_buf u_smp_buf (
    .clk          (clk_core_in),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en_in),
    .frame_cycle  (frame_cycle),
    .armed        (armed),
    .aligned      (aligned),
    .align        (align),
    .dec_valid    (dec_valid),
    .dec_quarter  (dec_quarter),
    .dec_data     (dec_data),
    .wr_done      (wr_done),
    .wr_done_chip (wr_done_chip),
    .overflow     (buf_overflow),
    .underflow    (buf_underflow),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data)
  );

  time_base u_time_base (
    .clk                 (clk_core_in),
    .rst_n               (dp_rst_n),
    .smp_reset           (smp_reset),
    .resync              (resync),
    .smp_overflow_toggle (smp_overflow_toggle),
    .buf_overflow        (buf_overflow),
    .buf_underflow       (buf_underflow),
    .align               (align),
    .tag_check           (tag_check),
    .tag_chip            (tag_chip),
    .wr_done             (wr_done),
    .wr_done_chip        (wr_done_chip),
    .frame_cycle         (frame_cycle),
    .wr_chip             (wr_chip),
    .aligned             (aligned),
    .armed               (armed),
    .strobe_err          (strobe_err)
  );

  // RAKE
  logic                cfg_wr;
  logic [5:0]          cfg_addr;
  logic [15:0]         cfg_wdata;
  logic [15:0]         cfg_rdata;
  logic                pil_valid;
  logic [4:0]          pil_stream;
  logic [SECTOR_W-1:0] pil_sector;
  logic [4:0]          pil_hslot;
  logic                pil_first;
  logic [15:0]         pil_sum_i;
  logic [15:0]         pil_sum_q;
  logic [15:0]         pil_diff_i;
  logic [15:0]         pil_diff_q;
  logic                ds_valid;
  logic [3:0]          ds_finger;
  logic [SECTOR_W-1:0] ds_sector;
  logic                ds_mac;
  logic [4:0]          ds_hslot;
  logic [5:0]          ds_period;
  logic [3:0]          ds_code;
  logic [12:0]         ds_i0;
  logic [12:0]         ds_q0;
  logic [12:0]         ds_i1;
  logic [12:0]         ds_q1;

  rake u_rake (
    .clk_core       (clk_core_in),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en_in),
    .scan_in        (smp_data_in[3:0]),
    .scan_out       (rake_scan_out),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .tb_aligned     (aligned),
    .tb_frame_cycle (frame_cycle),
    .tb_wr_chip     (wr_chip),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .pil_valid      (pil_valid),
    .pil_stream     (pil_stream),
    .pil_sector     (pil_sector),
    .pil_hslot      (pil_hslot),
    .pil_first      (pil_first),
    .pil_sum_i      (pil_sum_i),
    .pil_sum_q      (pil_sum_q),
    .pil_diff_i     (pil_diff_i),
    .pil_diff_q     (pil_diff_q),
    .ds_valid       (ds_valid),
    .ds_finger      (ds_finger),
    .ds_sector      (ds_sector),
    .ds_mac         (ds_mac),
    .ds_hslot       (ds_hslot),
    .ds_period      (ds_period),
    .ds_code        (ds_code),
    .ds_i0          (ds_i0),
    .ds_q0          (ds_q0),
    .ds_i1          (ds_i1),
    .ds_q1          (ds_q1)
  );

  // PILOT ESTIMATOR AND COMBINER
  logic [4:0]              weight_stream;
  logic [7:0]              weight_i;
  logic [7:0]              weight_q;
  logic                    decide;
  logic                    sum_fetch;
  logic [SECTOR_W-1:0]     sum_sector;
  logic                    sum_valid;
  logic [28:0]             sum_signal;
  logic [28:0]             sum_noise;
  logic                    sum_active;
  logic [SECTOR_W-1:0]     serving;
  logic [7:0]              deskew_lag;
  logic [3:0]              sym_shift;
  logic [SECTORS*6-1:0]    mac_index;
  logic                    mac_valid;
  logic [SECTOR_W-1:0]     mac_sector;
  logic [1:0]              mac_group;
  logic signed [16:0]      mac_rpc_term;
  logic signed [16:0]      mac_lock_term;
  logic                    sym_wr_en;
  logic [16:0]             sym_wr_data;
  logic                    sym_wr_full;
  logic                    late_symbol;
  logic                    sym_overflow;

  pilot_est u_pilot_est (
    .clk_core      (clk_core_in),
    .rst_n         (dp_rst_n),
    .aligned       (aligned),
    .pil_valid     (pil_valid),
    .pil_stream    (pil_stream),
    .pil_sector    (pil_sector),
    .pil_hslot     (pil_hslot),
    .pil_first     (pil_first),
    .pil_sum_i     (pil_sum_i),
    .pil_sum_q     (pil_sum_q),
    .pil_diff_i    (pil_diff_i),
    .pil_diff_q    (pil_diff_q),
    .weight_stream (weight_stream),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .decide        (decide),
    .sum_fetch     (sum_fetch),
    .sum_sector    (sum_sector),
    .sum_valid     (sum_valid),
    .sum_signal    (sum_signal),
    .sum_noise     (sum_noise),
    .sum_active    (sum_active)
  );

  combiner u_combiner (
    .clk_core      (clk_core_in),
    .rst_n         (dp_rst_n),
    .aligned       (aligned),
    .frame_cycle   (frame_cycle),
    .wr_chip       (wr_chip),
    .serving       (serving),
    .deskew_lag    (deskew_lag),
    .sym_shift     (sym_shift),
    .mac_index     (mac_index),
    .ds_valid      (ds_valid),
    .ds_finger     (ds_finger),
    .ds_sector     (ds_sector),
    .ds_mac        (ds_mac),
    .ds_hslot      (ds_hslot),
    .ds_period     (ds_period),
    .ds_code       (ds_code),
    .ds_i0         (ds_i0),
    .ds_q0         (ds_q0),
    .ds_i1         (ds_i1),
    .ds_q1         (ds_q1),
    .pil_valid     (pil_valid),
    .pil_sector    (pil_sector),
    .pil_hslot     (pil_hslot),
    .weight_stream (weight_stream),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .mac_valid     (mac_valid),
    .mac_sector    (mac_sector),
    .mac_group     (mac_group),
    .mac_rpc_term  (mac_rpc_term),
    .mac_lock_term (mac_lock_term),
    .decide        (decide),
    .sym_wr_en     (sym_wr_en),
    .sym_wr_data   (sym_wr_data),
    .sym_wr_full   (sym_wr_full),
    .late_symbol   (late_symbol),
    .sym_overflow  (sym_overflow)
  );

  // MAC AND DRC
  logic [2*SECTORS-1:0] rpc_lock;
  logic [15*16-1:0]     drc_thr;
  logic                 decision_valid;
  logic [3:0]           decision_drc;
  logic [2:0]           decision_cover;
  logic [2*SECTORS-1:0] decision_rpc;
  logic                 fb_req;
  logic [15:0]          fb_word;
  logic [3:0]           fb_drc_next;
  logic                 fb_ready;

  mac_dec u_mac_dec (
    .clk_core      (clk_core_in),
    .rst_n         (dp_rst_n),
    .aligned       (aligned),
    .mac_index     (mac_index),
    .mac_valid     (mac_valid),
    .mac_sector    (mac_sector),
    .mac_group     (mac_group),
    .mac_rpc_term  (mac_rpc_term),
    .mac_lock_term (mac_lock_term),
    .decide        (decide),
    .rpc_lock      (rpc_lock)
  );

  drc_sel u_drc_sel (
    .clk_core       (clk_core_in),
    .rst_n          (dp_rst_n),
    .smp_rst_n      (smp_rst_n),
    .test_mode      (test_mode_in),
    .aligned        (aligned),
    .drc_thr        (drc_thr),
    .decide         (decide),
    .sum_fetch      (sum_fetch),
    .sum_sector     (sum_sector),
    .sum_valid      (sum_valid),
    .sum_signal     (sum_signal),
    .sum_noise      (sum_noise),
    .sum_active     (sum_active),
    .rpc_lock       (rpc_lock),
    .decision_valid (decision_valid),
    .decision_drc   (decision_drc),
    .decision_cover (decision_cover),
    .decision_rpc   (decision_rpc),
    .fb_req         (fb_req),
    .fb_word        (fb_word),
    .fb_drc         (fb_drc_next),
    .fb_ready       (fb_ready)
  );

  // OUTPUT PORTS
  sym_tx u_sym_tx (
    .clk_sample  (clk_smp),
    .rst_n       (smp_rst_n),
    .clk_core    (clk_core_in),
    .core_rst_n  (dp_rst_n),
    .sym_wr_en   (sym_wr_en),
    .sym_wr_data (sym_wr_data),
    .sym_wr_full (sym_wr_full),
    .sym_data    (sym_data_func),
    .sym_valid   (sym_valid_out),
    .sym_hslot   (sym_hslot_out)
  );

  fb_tx u_fb_tx (
    .clk_sample  (clk_smp),
    .rst_n       (smp_rst_n),
    .peer_rst_n  (dp_rst_n),
    .test_mode   (test_mode_in),
    .fb_req      (fb_req),
    .fb_word     (fb_word),
    .fb_drc_next (fb_drc_next),
    .fb_ready    (fb_ready),
    .fb_drc      (fb_drc_out),
    .fb_rpc      (fb_rpc_out),
    .fb_strobe   (fb_strobe_out)
  );

  // REGISTER ACCESS
  logic        spi_rd_req;
  logic [6:0]  spi_rd_addr;
  logic        spi_rd_ack;
  logic [15:0] spi_rd_data;
  logic        spi_wr_req;
  logic [6:0]  spi_wr_addr;
  logic [15:0] spi_wr_data;
  logic        spi_wr_ack;

  spi_slave u_spi_slave (
    .spi_sck   (clk_spi),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .rd_req    (spi_rd_req),
    .rd_addr   (spi_rd_addr),
    .rd_ack    (spi_rd_ack),
    .rd_data   (spi_rd_data),
    .wr_req    (spi_wr_req),
    .wr_addr   (spi_wr_addr),
    .wr_data   (spi_wr_data),
    .wr_ack    (spi_wr_ack)
  );

  regfile u_regfile (
    .clk_core            (clk_core_in),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode_in),
    .spi_rd_req          (spi_rd_req),
    .spi_rd_addr         (spi_rd_addr),
    .spi_rd_ack          (spi_rd_ack),
    .spi_rd_data         (spi_rd_data),
    .spi_wr_req          (spi_wr_req),
    .spi_wr_addr         (spi_wr_addr),
    .spi_wr_data         (spi_wr_data),
    .spi_wr_ack          (spi_wr_ack),
    .dp_reset            (dp_reset),
    .smp_reset           (smp_reset),
    .resync              (resync),
    .serving             (serving),
    .deskew_lag          (deskew_lag),
    .sym_shift           (sym_shift),
    .mac_index           (mac_index),
    .drc_thr             (drc_thr),
    .cfg_wr              (cfg_wr),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .aligned             (aligned),
    .armed               (armed),
    .wr_chip             (wr_chip),
    .frame_err_toggle    (frame_err_toggle),
    .frame_miss_toggle   (frame_miss_toggle),
    .smp_overflow_toggle (smp_overflow_toggle),
    .buf_overflow        (buf_overflow),
    .buf_underflow       (buf_underflow),
    .strobe_err          (strobe_err),
    .late_symbol         (late_symbol),
    .sym_overflow        (sym_overflow),
    .decision_valid      (decision_valid),
    .decision_drc        (decision_drc),
    .decision_cover      (decision_cover),
    .decision_rpc        (decision_rpc),
    .irq                 (irq_out)
  );

endmodule
