`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_NS = 8.477;         // 117.9648 MHz
  localparam real SAMPLE_NS = 3.0 * CORE_NS;
  localparam real SAMPLE_PHASE_NS = 2.9;
  localparam real RESET_NS = 40.0;
  localparam real RESET_LENGTH_NS = 500.0;
  localparam real SETTLE_NS = 20.0;

  // PORTS
  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       rst_n = 1'b1;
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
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

  // SAMPLE BUS
  // Framed random bytes from power-up on, launched 3 ns after each sample edge.
  logic [31:0] state = 32'h2545_F491;
  int          byte_index = 0;

  always @(posedge clk_sample) begin
    #3.0;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    smp_data <= state[7:0];
    smp_frame <= (byte_index % 4) == 0;
    byte_index <= byte_index + 1;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 10;

  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS];
  int                 unknown [OUTPUTS];
  real                first [OUTPUTS];
  int                 data_unknown = 0;        // while sym_valid is 1
  int                 data_samples = 0;        // unknown at any time
  bit                 checking = 1'b0;

  assign control = {irq, spi_miso, fb_strobe, fb_rpc, fb_drc, sym_hslot, sym_valid};

  initial begin
    names = '{"sym_valid", "sym_hslot", "fb_drc[0]", "fb_drc[1]", "fb_drc[2]", "fb_drc[3]",
              "fb_rpc", "fb_strobe", "spi_miso", "irq"};
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1.0;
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
    if ($isunknown(sym_data)) begin
      data_samples++;
      if (sym_valid === 1'b1) begin
        data_unknown++;
      end
    end
  endtask

  // Every change is checked, and a 1 ns poll also finds an unknown value that never changes.
  always @(control or sym_data) begin
    if (checking) begin
      check();
    end
  end

  initial begin : poll
    wait (checking);
    forever begin
      check();
      #1.0;
    end
  end

  // FORCED UNKNOWN
  // +force_x=<output> drives one control output to X from +force_ns on, so that the check
  // can be seen to fail.
  string force_name;
  real   force_ns;

  initial begin
    if ($value$plusargs("force_x=%s", force_name)) begin
      if (!$value$plusargs("force_ns=%f", force_ns)) begin
        force_ns = 5000.0;
      end
      #(force_ns);
      if (force_name == "sym_valid") begin
        force sym_valid = 1'bx;
      end else if (force_name == "sym_hslot") begin
        force sym_hslot = 1'bx;
      end else if (force_name == "fb_strobe") begin
        force fb_strobe = 1'bx;
      end else if (force_name == "fb_rpc") begin
        force fb_rpc = 1'bx;
      end else if (force_name == "fb_drc") begin
        force fb_drc = 4'bxxxx;
      end else if (force_name == "spi_miso") begin
        force spi_miso = 1'bx;
      end else if (force_name == "irq") begin
        force irq = 1'bx;
      end else begin
        $display("XPROP error: no control output %0s", force_name);
      end
      $display("XPROP forced %0s to x at %0.1f ns", force_name, $realtime);
    end
  end

  // RUN
  real run_ns;

  initial begin
    if (!$value$plusargs("run_ns=%f", run_ns)) begin
      run_ns = 20000.0;
    end
    #(RESET_NS);
    $display("XPROP before reset %b", control);
    rst_n = 1'b0;
    #(SETTLE_NS);
    checking = 1'b1;
    $display("XPROP check from %0.1f ns", $realtime);
    #(RESET_LENGTH_NS - SETTLE_NS);
    rst_n = 1'b1;
    $display("XPROP reset released at %0.1f ns", $realtime);
    #(run_ns - $realtime);
    check();
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %0s unknown %0d first %0.1f final %b", names[index], unknown[index],
               first[index], control[index]);
    end
    $display("XPROP data sym_data unknown_while_valid %0d unknown %0d final %b", data_unknown, data_samples,
             sym_data);
    $display("XPROP done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
