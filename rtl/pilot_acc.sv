// Pilot-burst sums of one finger's two antennas.
module pilot_acc
  import fld_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          add,              // a term for the sum at the head
  input  logic                          first,            // chip 464 starts the sums
  input  logic signed [DESPREAD_W-1:0]  term_i,
  input  logic signed [DESPREAD_W-1:0]  term_q,
  input  logic                          negate_i,
  input  logic                          negate_q,
  output logic signed [PILOT_SUM_W-1:0] head_i,
  output logic signed [PILOT_SUM_W-1:0] head_q
);

  localparam int W = PILOT_SUM_W;

  // SUM RING
  // Eight complex sums turn past one complex adder. The sum at the head in frame cycle n
  // is number n mod 8: P0, P1, Dp0, Dp1, PE0, PE1, PL0, PL1 (Dp is P1 - P2).
  logic [2*W-1:0] ring [8];
  logic [W-1:0]   base_i;
  logic [W-1:0]   base_q;
  logic [W-1:0]   addend_i;
  logic [W-1:0]   addend_q;
  logic [W-1:0]   sum_i;
  logic [W-1:0]   sum_q;

  assign base_i = (add & first) ? '0 : ring[0][W-1:0];
  assign base_q = (add & first) ? '0 : ring[0][2*W-1:W];
  assign addend_i = add ? W'(term_i) : '0;
  assign addend_q = add ? W'(term_q) : '0;
  assign sum_i = negate_i ? base_i - addend_i : base_i + addend_i;
  assign sum_q = negate_q ? base_q - addend_q : base_q + addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[7] <= {sum_q, sum_i};
    end
  end

  assign head_i = ring[0][W-1:0];
  assign head_q = ring[0][2*W-1:W];

endmodule
