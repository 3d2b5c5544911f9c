`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 65536;

  logic         clk = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [127:0] noise = '0;                // every other input, random each cycle

  always #20 clk = ~clk;

  // DESIGN
`ifdef SCAN_RAKE
  rake dut (
    .clk_core       (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_wr         (noise[0]),
    .cfg_addr       (noise[6:1]),
    .cfg_wdata      (noise[22:7]),
    .cfg_rdata      (),
    .tb_aligned     (noise[23]),
    .tb_frame_cycle (noise[30:24]),
    .tb_wr_chip     (noise[45:31]),
    .rd_valid       (),
    .rd_addr        (),
    .rd_data        (noise[109:46]),
    .pil_valid      (),
    .pil_stream     (),
    .pil_sector     (),
    .pil_hslot      (),
    .pil_first      (),
    .pil_sum_i      (),
    .pil_sum_q      (),
    .pil_diff_i     (),
    .pil_diff_q     (),
    .ds_valid       (),
    .ds_finger      (),
    .ds_sector      (),
    .ds_mac         (),
    .ds_hslot       (),
    .ds_period      (),
    .ds_code        (),
    .ds_i0          (),
    .ds_q0          (),
    .ds_i1          (),
    .ds_q1          ()
  );
`else
  wire [7:0] sym_data;

  // The sample and SPI clocks toggle at random, since test_mode must select clk_core.
  yser_fld dut (
    .clk_sample  (noise[0]),
    .smp_data    ({noise[4:1], scan_in}),
    .smp_frame   (noise[5]),
    .sym_data    (sym_data),
    .sym_valid   (),
    .sym_hslot   (),
    .fb_drc      (),
    .fb_rpc      (),
    .fb_strobe   (),
    .clk_core    (clk),
    .rst_n       (1'b1),
    .spi_sck     (noise[6]),
    .spi_cs_n    (noise[7]),
    .spi_mosi    (noise[8]),
    .slot_strobe (noise[9]),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .spi_miso    (),
    .irq         ()
  );

  assign scan_out = sym_data[3:0];
`endif

  // RANDOM STREAM
  logic [31:0] state;

  function automatic logic [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT
  logic [3:0] sent [MAX_CYCLES];
  logic [3:0] seen [MAX_CYCLES];

  int    seed;
  int    cycles;
  int    length [CHAINS];
  int    invert [CHAINS];
  string dump_path;
  int    dump;

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN error: +seed and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string name;

      length[chain] = -1;
      invert[chain] = 0;
      name = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        length[chain] = value;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        invert[chain] = value;
      end
    end
    dump = 0;
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump = $fopen(dump_path, "w");
    end
    state = seed ^ 32'h9E37_79B9;
    if (state == 0) begin
      state = 32'h1;
    end

    // Inputs change on the falling edge, and the outputs are sampled just after.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = next_word() >> 7;
      noise = {next_word(), next_word(), next_word(), next_word()};
      sent[cycle] = scan_in;
      #1;
      seen[cycle] = scan_out;
      if (dump != 0) begin
        $fwrite(dump, "%b %b\n", sent[cycle], seen[cycle]);
      end
    end
    if (dump != 0) begin
      $fclose(dump);
    end

    // CHECK
    // Output cycle n must carry input cycle n - length. The first length outputs are the
    // start state and are not checked.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      int mismatches;
      int unknown;
      int first;
      logic expected;
      logic actual;

      checked = 0;
      mismatches = 0;
      unknown = 0;
      first = -1;
      if (length[chain] >= 0) begin
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          expected = sent[cycle - length[chain]][chain] ^ invert[chain][0];
          actual = seen[cycle][chain];
          checked++;
          if ($isunknown(actual)) begin
            unknown++;
          end else if (actual != expected) begin
            mismatches++;
          end
          if (first < 0 && actual !== expected) begin
            first = cycle;
          end
        end
      end
      $display("SCAN chain %0d length %0d invert %0d checked %0d mismatches %0d first %0d unknown %0d",
               chain, length[chain], invert[chain], checked, mismatches, first, unknown);
    end
    $display("SCAN done cycles %0d", cycles);
    $finish;
  end

endmodule
