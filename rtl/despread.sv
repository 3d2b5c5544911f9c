// Sample store and code product of one finger, one despread value a cycle.
module despread
  import fld_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         take,             // word_in is this finger's
  input  logic [63:0]                  word_in,
  input  logic [1:0]                   word_phase,       // r of the arriving word
  input  logic                         on_late,          // r >= 2: on time in word W + 1
  input  logic [1:0]                   kind,             // 0 early, 1 on time, 2 late
  input  logic                         code_i,
  input  logic                         code_q,
  output logic signed [DESPREAD_W-1:0] term_i,           // see CODE PRODUCT
  output logic signed [DESPREAD_W-1:0] term_q,
  output logic                         negate_i,
  output logic                         negate_q
);

  // QUARTER SELECT
  // Only quarters r and r xor 2 of a word are ever used.
  logic [15:0] quarter_a; // quarter r
  logic [15:0] quarter_b; // quarter r xor 2

  always_comb begin
    case (word_phase)
      2'd0: quarter_a = word_in[15:0];
      2'd1: quarter_a = word_in[31:16];
      2'd2: quarter_a = word_in[47:32];
      default: quarter_a = word_in[63:48];
    endcase
    case (word_phase)
      2'd0: quarter_b = word_in[47:32];
      2'd1: quarter_b = word_in[63:48];
      2'd2: quarter_b = word_in[15:0];
      default: quarter_b = word_in[31:16];
    endcase
  end

  // WORD STORE
  // Each antenna keeps words W and W + 1. The two antennas' words arrive in consecutive
  // cycles, always at the same frame-cycle parity, so a two-entry ring that turns every
  // cycle has the arriving antenna at its head, and the despread steps that follow
  // alternate antennas the same way.
  logic [63:0] store_head; // {word W + 1, word W}, each {B, A}
  logic [63:0] store_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_head <= '0;
      store_tail <= '0;
    end else begin
      store_head <= store_tail;
      store_tail <= take ? {quarter_b, quarter_a, store_head[63:32]} : store_head;
    end
  end

  logic [15:0] sample;

  always_comb begin
    case (kind)
      2'd0: sample = store_head[15:0];
      2'd1: sample = on_late ? store_head[63:48] : store_head[31:16];
      default: sample = store_head[47:32];
    endcase
  end

  // CODE PRODUCT
  // With c = (1 - 2 code_i) + j (1 - 2 code_q), y = x * conj(c) takes each part from
  // u = xi + xq or v = xi - xq, negated or not:
  //   codes 00: (u, -v)   01: (v, u)   10: (-v, -u)   11: (-u, v)
  // The terms leave here without the sign of the code, and the sums downstream add or
  // subtract them, which saves a negation per part.
  logic signed [DESPREAD_W-1:0] xi;
  logic signed [DESPREAD_W-1:0] xq;
  logic signed [DESPREAD_W-1:0] u;
  logic signed [DESPREAD_W-1:0] v;

  assign xi = DESPREAD_W'(signed'(sample[7:0]));
  assign xq = DESPREAD_W'(signed'(sample[15:8]));
  assign u = xi + xq;
  assign v = xi - xq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
      negate_i <= 1'b0;
      negate_q <= 1'b0;
    end else begin
      term_i <= (code_i == code_q) ? u : v;
      term_q <= (code_i == code_q) ? v : u;
      negate_i <= code_i;
      negate_q <= ~code_q;
    end
  end

endmodule
