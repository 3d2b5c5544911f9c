`timescale 1ns / 1ps

module reset_bypass_tb;

  localparam int SYNCS = 7;
  localparam int WITNESSES = 5;

  // PORTS
  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       smp_frame = 1'b1;
  logic [7:0] smp_data = 8'h00;

  yser_fld dut (
    .clk_sample  (clk_sample),
    .smp_data    (smp_data),
    .smp_frame   (smp_frame),
    .sym_data    (),
    .sym_valid   (),
    .sym_hslot   (),
    .fb_drc      (),
    .fb_rpc      (),
    .fb_strobe   (),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .slot_strobe (1'b0),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .spi_miso    (),
    .irq         ()
  );

  // RESETS
  // The output of every reset synchronizer, which drives the reset pins of its registers.
  logic [SYNCS-1:0] reset_n;
  string            sync_names [SYNCS];

  assign reset_n = {dut.u_drc_sel.u_rst_sync.rst_n_out, dut.u_fb_tx.u_rst_sync.rst_n_out,
                    dut.u_rst_sync_smp_status.rst_n_out, dut.u_rst_sync_rx.rst_n_out,
                    dut.u_rst_sync_smp.rst_n_out, dut.u_rst_sync_dp.rst_n_out,
                    dut.u_rst_sync_core.rst_n_out};

  // One register behind each synchronizer that leaves its reset value of 0 at the first
  // clock edge out of reset, with smp_frame held high. u_rst_sync_core and
  // u_drc_sel.u_rst_sync reset no register that moves without traffic, so only their
  // outputs are checked.
  logic [WITNESSES-1:0] witness;
  string                witness_names [WITNESSES];

  assign witness = {dut.u_fb_tx.fb_ready, |dut.u_smp_rx.strobe_warmup, dut.u_smp_rx.frame_q,
                    dut.u_sym_tx.u_sym_fifo.u_wr_hold_sync.meta, dut.u_smp_fifo.u_wr_hold_sync.meta};

  initial begin
    sync_names = '{"u_rst_sync_core", "u_rst_sync_dp", "u_rst_sync_smp", "u_rst_sync_rx",
                   "u_rst_sync_smp_status", "u_fb_tx.u_rst_sync", "u_drc_sel.u_rst_sync"};
    witness_names = '{"u_smp_fifo.u_wr_hold_sync.meta (u_rst_sync_dp)",
                      "u_sym_tx.u_sym_fifo.u_wr_hold_sync.meta (u_rst_sync_smp)",
                      "u_smp_rx.frame_q (u_rst_sync_rx)",
                      "u_smp_rx.strobe_warmup (u_rst_sync_smp_status)",
                      "u_fb_tx.fb_ready (u_fb_tx.u_rst_sync)"};
  end

  // CHECKS
  int checks = 0;
  int failures = 0;

  task automatic expect_resets(logic value, string when);
    for (int index = 0; index < SYNCS; index++) begin
      checks++;
      if (reset_n[index] !== value) begin
        failures++;
        $display("FAIL %0s.rst_n_out is %b %0s", sync_names[index], reset_n[index], when);
      end
    end
  endtask

  task automatic expect_witnesses(logic value, string when);
    for (int index = 0; index < WITNESSES; index++) begin
      checks++;
      if (witness[index] !== value) begin
        failures++;
        $display("FAIL %0s is %b %0s", witness_names[index], witness[index], when);
      end
    end
  endtask

  // Both clocks rise together, so that func mode moves every domain by one edge.
  task automatic clock_edges(int count);
    repeat (count) begin
      #5.0;
      clk_core = 1'b1;
      clk_sample = 1'b1;
      #5.0;
      clk_core = 1'b0;
      clk_sample = 1'b0;
    end
  endtask

  // RUN
  initial begin
    // func mode: the synchronizers hold every reset for two edges after rst_n rises
    rst_n = 1'b0;
    clock_edges(4);
    rst_n = 1'b1;
    #1.0;
    expect_resets(1'b0, "right after rst_n rises in func mode");
    clock_edges(1);
    #1.0;
    expect_resets(1'b0, "one clock edge after rst_n rises in func mode");
    clock_edges(8);
    #1.0;
    expect_resets(1'b1, "eight clock edges after rst_n rises in func mode");

    // test mode, clocks stopped: rst_n low resets and rst_n high releases at once
    test_mode = 1'b1;
    clock_edges(8);
    #1.0;
    expect_resets(1'b1, "in test mode before rst_n falls");
    rst_n = 1'b0;
    #1.0;
    expect_resets(1'b0, "right after rst_n falls in test mode, before any clock edge");
    expect_witnesses(1'b0, "right after rst_n falls in test mode, before any clock edge");
    rst_n = 1'b1;
    #1.0;
    expect_resets(1'b1, "right after rst_n rises in test mode, before any clock edge");
    clock_edges(1);
    #1.0;
    expect_witnesses(1'b1, "after the first clk_core edge out of reset in test mode");

    if (failures == 0) begin
      $display("PASS reset_bypass: %0d checks, every reset follows rst_n in test mode without a clock edge",
               checks);
    end else begin
      $display("FAIL reset_bypass: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
