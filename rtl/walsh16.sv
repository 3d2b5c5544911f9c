// Serial 16-point Walsh transform of one finger's data and MAC chips.
module walsh16
  import fld_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           flush,
  input  logic                           push,             // one chip, both antennas
  input  logic                           push_first,       // chip 0 of a half slot
  input  logic signed [DESPREAD_W-1:0]   y0_i,             // despread terms
  input  logic signed [DESPREAD_W-1:0]   y0_q,
  input  logic signed [DESPREAD_W-1:0]   y1_i,
  input  logic signed [DESPREAD_W-1:0]   y1_q,
  input  logic                           negate_i,         // code sign of the I terms
  input  logic                           negate_q,
  input  logic [HSLOT_W-1:0]             hslot_in,
  input  logic [SECTOR_W-1:0]            sector_in,
  input  logic [3:0]                     phase,            // code at the ring head
  input  logic                           send,             // this finger owns the bus window
  output logic                           ready,            // a finished block waits
  output logic signed [CODE_VALUE_W-1:0] code_i0,
  output logic signed [CODE_VALUE_W-1:0] code_q0,
  output logic signed [CODE_VALUE_W-1:0] code_i1,
  output logic signed [CODE_VALUE_W-1:0] code_q1,
  output logic [HSLOT_W-1:0]             hslot,
  output logic [SECTOR_W-1:0]            sector,
  output logic                           mac,
  output logic [PERIOD_W-1:0]            period
);

  localparam int TERM_W = DESPREAD_W;
  localparam int ENTRY_W = 4 * TERM_W + 3;
  localparam int VALUE_W = 4 * CODE_VALUE_W;

  // CHIP QUEUE
  // Chips wait here while the ring holds a finished block for the bus. Each finger owns
  // the bus for 48 cycles, so when every finger finishes a block in one frame the last one
  // is sent up to 48 x FINGERS + 16 cycles later, while a chip arrives every 96 cycles.
  // That takes FINGERS / 2 entries, rounded up, and one more is kept as margin.
  localparam int DEPTH = (FINGERS + 3) / 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [ENTRY_W-1:0] queue [DEPTH];
  logic [COUNT_W-1:0] count;
  logic               pop;
  logic [ENTRY_W-1:0] entry_in;
  logic [COUNT_W-1:0] write_index;

  assign entry_in = {push_first, negate_q, negate_i, y1_q, y1_i, y0_q, y0_i};
  assign write_index = count - COUNT_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_index == COUNT_W'(i))) begin
          queue[i] <= entry_in;
        end else if (pop && (i < DEPTH - 1)) begin
          queue[i] <= queue[(i + 1) % DEPTH];
        end
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  queue_overflow: assert property (@(posedge clk) !(push && !pop && (count == COUNT_W'(DEPTH))));

  // PASS CONTROL
  // A pass takes 16 cycles and updates every code once as it passes the ring head.
  logic       busy;
  logic [3:0] pass_step;
  logic [3:0] chip;  // t within the block
  logic [5:0] block; // processing order within the half slot
  logic       start;

  assign start = ~busy & ~ready & (count != '0);
  assign pop = busy & (pass_step == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass_step <= '0;
      chip <= '0;
      block <= '0;
      ready <= 1'b0;
      hslot <= '0;
      sector <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      pass_step <= '0;
      chip <= '0;
      block <= '0;
      ready <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        pass_step <= '0;
        if (queue[0][ENTRY_W-1]) begin
          chip <= '0;
          block <= '0;
          hslot <= hslot_in;
          sector <= sector_in;
        end
      end else if (busy) begin
        pass_step <= pass_step + 4'd1;
        if (pass_step == 4'd15) begin
          busy <= 1'b0;
          chip <= chip + 4'd1;
          if (chip == 4'd15) begin
            ready <= 1'b1;
          end
        end
      end

      if (send && (phase == 4'd15)) begin
        ready <= 1'b0;
        block <= (block == 6'(WALSH_BLOCKS - 1)) ? '0 : block + 6'd1;
      end
    end
  end

  // CODE RING
  logic [VALUE_W-1:0] ring [WALSH_CODES];
  logic [VALUE_W-1:0] ring_in;
  logic               negate;

  assign negate = ^(phase & chip);

  function automatic logic [CODE_VALUE_W-1:0] accumulate(input logic [CODE_VALUE_W-1:0] sum,
                                                         input logic [TERM_W-1:0] y,
                                                         input logic clear,
                                                         input logic subtract);
    logic [CODE_VALUE_W-1:0] base;
    logic [CODE_VALUE_W-1:0] term;
    base = clear ? '0 : sum;
    term = CODE_VALUE_W'(signed'(y));
    accumulate = subtract ? base - term : base + term;
  endfunction

  always_comb begin
    if (busy) begin
      for (int a = 0; a < 4; a++) begin
        ring_in[a*CODE_VALUE_W +: CODE_VALUE_W] =
          accumulate(ring[0][a*CODE_VALUE_W +: CODE_VALUE_W],
                     queue[0][a*TERM_W +: TERM_W], chip == '0,
                     negate ^ queue[0][4*TERM_W + (a % 2)]);
      end
    end else begin
      ring_in = ring[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WALSH_CODES; i++) begin
        ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WALSH_CODES - 1; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[WALSH_CODES - 1] <= ring_in;
    end
  end

  assign code_i0 = ring[0][0*CODE_VALUE_W +: CODE_VALUE_W];
  assign code_q0 = ring[0][1*CODE_VALUE_W +: CODE_VALUE_W];
  assign code_i1 = ring[0][2*CODE_VALUE_W +: CODE_VALUE_W];
  assign code_q1 = ring[0][3*CODE_VALUE_W +: CODE_VALUE_W];

  // BLOCK NAME
  // Blocks 0 to 24 are periods 0 to 24, 25 to 32 are MAC groups 0 to 7, 33 to 57 are
  // periods 25 to 49.
  always_comb begin
    if (block < 6'd25) begin
      mac = 1'b0;
      period = block;
    end else if (block < 6'd33) begin
      mac = 1'b1;
      period = block - 6'd25;
    end else begin
      mac = 1'b0;
      period = block - 6'd8;
    end
  end

endmodule
