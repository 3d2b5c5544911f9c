`timescale 1ns / 1ps

module modes_xprop_tb;

  localparam real CORE_NS = 8.477;         // 117.9648 MHz
  localparam real SAMPLE_NS = 3.0 * CORE_NS;
  localparam real SAMPLE_PHASE_NS = 2.9;
  localparam real RESET_NS = 500.0;
  localparam real RESET_MIN_NS = 200.0;
  localparam real SETTLE_NS = 20.0;
  localparam real FUNC_NS = 2000.0;
  localparam int  CAPTURE_CYCLES = 8;

  // PORTS
  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic       smp_frame = 1'b0;
  wire  [7:0] sym_data;
  wire        sym_valid;
  wire        sym_hslot;
  wire  [3:0] fb_drc;
  wire        fb_rpc;
  wire        fb_strobe;
  wire        spi_miso;
  wire        irq;

  yser_fld dut (
    .clk_sample  (clk_sample),
    .smp_data    (smp_data),
    .smp_frame   (smp_frame),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_hslot   (sym_hslot),
    .fb_drc      (fb_drc),
    .fb_rpc      (fb_rpc),
    .fb_strobe   (fb_strobe),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .slot_strobe (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .spi_miso    (spi_miso),
    .irq         (irq)
  );

  // CLOCKS
  initial begin : core_clock
    longint edge_index;
    edge_index = 1;
    forever begin
      #(edge_index * CORE_NS / 2.0 - $realtime);
      clk_core = ~clk_core;
      edge_index++;
    end
  end

  initial begin : sample_clock
    longint edge_index;
    edge_index = 0;
    forever begin
      #(SAMPLE_PHASE_NS + edge_index * SAMPLE_NS / 2.0 - $realtime);
      clk_sample = ~clk_sample;
      edge_index++;
    end
  end

  // RANDOM STREAM
  logic [31:0] state = 32'h2545_F491;
  int          byte_index = 0;

  function automatic logic [31:0] next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Framed bytes on clk_sample in func mode, launched 3 ns after the edge.
  task automatic sample_bytes(int count);
    repeat (count) begin
      @(posedge clk_sample);
      #3.0;
      smp_data = next_word() >> 11;
      smp_frame = (byte_index % 4) == 0;
      byte_index++;
    end
  endtask

  // Bytes on clk_core in test mode, scan data on [3:0], changed on the falling edge. The
  // scan data changes every scan_hold cycles only, which cuts the toggles in the shift.
  int scan_hold = 1;
  int core_cycle = 0;

  task automatic core_cycles(int count, bit random = 1'b1);
    repeat (count) begin
      @(negedge clk_core);
      if (!random) begin
        smp_data = 8'h00;
        smp_frame = 1'b0;
      end else if (core_cycle % scan_hold == 0) begin
        smp_data = next_word() >> 7;
        smp_frame = next_word() >> 19;
      end
      core_cycle++;
    end
  endtask

  task automatic set_mode(logic test, logic shift);
    @(negedge clk_core);
    test_mode = test;
    scan_en = shift;
  endtask

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 10;

  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS];
  int                 unknown [OUTPUTS];
  real                first [OUTPUTS];
  int                 toggles [OUTPUTS];     // in the checked shift
  logic [OUTPUTS-1:0] last_control;
  int                 scan_samples = 0;      // sym_data[3:0] in the checked shift
  int                 scan_unknown = 0;
  bit                 checking = 1'b0;
  bit                 shifting = 1'b0;

  assign control = {irq, spi_miso, fb_strobe, fb_rpc, fb_drc, sym_hslot, sym_valid};

  initial begin
    names = '{"sym_valid", "sym_hslot", "fb_drc[0]", "fb_drc[1]", "fb_drc[2]", "fb_drc[3]",
              "fb_rpc", "fb_strobe", "spi_miso", "irq"};
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1.0;
      toggles[index] = 0;
    end
  end

  task automatic check();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        unknown[index]++;
        if (first[index] < 0.0) begin
          first[index] = $realtime;
        end
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      check();
    end
    if (shifting) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== last_control[index]) begin
          toggles[index]++;
        end
      end
    end
    last_control = control;
  end

  initial begin : poll
    wait (checking);
    forever begin
      check();
      #1.0;
    end
  end

  // The scan outputs are sampled as the shift simulation samples them, 1 ns after the
  // falling edge.
  always @(negedge clk_core) begin
    if (shifting) begin
      #1.0;
      scan_samples++;
      if ($isunknown(sym_data[3:0])) begin
        scan_unknown++;
      end
    end
  end

  task automatic phase(string name);
    $display("XPROP phase %0s from %0.1f ns", name, $realtime);
  endtask

  // RUN
  int load_cycles;
  int shift_cycles;

  initial begin
    if (!$value$plusargs("load_cycles=%d", load_cycles)) begin
      load_cycles = 0;
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 4000;
    end
    if (!$value$plusargs("scan_hold=%d", scan_hold) || scan_hold < 1) begin
      scan_hold = 1;
    end

    // A first load of zeros gives every scan flop a value, as the tester's first shift does,
    // so that the registers without a reset hold 0 or 1 as they do in silicon. Without it
    // the 272 store bits of the symbol FIFO, never written in this run, reach sym_valid,
    // sym_hslot and the feedback outputs as X in the shift. Zeros keep the load cheap.
    if (load_cycles > 0) begin
      set_mode(1'b1, 1'b1);
      phase("load");
      core_cycles(load_cycles, 1'b0);
      set_mode(1'b0, 1'b0);
    end

    // func reset and traffic
    #(SETTLE_NS);
    rst_n = 1'b0;
    #(SETTLE_NS);
    checking = 1'b1;
    phase("reset");
    #(RESET_NS - SETTLE_NS);
    rst_n = 1'b1;
    phase("func");
    sample_bytes(int'(FUNC_NS / SAMPLE_NS));

    // capture, shift and capture in test mode
    set_mode(1'b1, 1'b0);
    phase("capture");
    core_cycles(CAPTURE_CYCLES);
    set_mode(1'b1, 1'b1);
    phase("shift");
    shifting = 1'b1;
    core_cycles(shift_cycles);
    shifting = 1'b0;
    set_mode(1'b1, 1'b0);
    phase("capture");
    core_cycles(CAPTURE_CYCLES);

    // back to func mode, then the reset that must follow a shift
    set_mode(1'b0, 1'b0);
    phase("func");
    sample_bytes(int'(FUNC_NS / SAMPLE_NS / 2.0));
    rst_n = 1'b0;
    phase("reset");
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    phase("func");
    sample_bytes(int'(FUNC_NS / SAMPLE_NS / 2.0));

    check();
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %0s unknown %0d first %0.1f final %b", names[index], unknown[index],
               first[index], control[index]);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP toggles %0s %0d", names[index], toggles[index]);
    end
    $display("XPROP scan sym_data[3:0] unknown %0d of %0d shift cycles", scan_unknown, scan_samples);
    $display("XPROP done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
