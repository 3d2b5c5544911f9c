// Early-late decision of the timing tracker, shared by the fingers.
module time_track
  import fld_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,            // clear e and l
  input  logic                          add_early,        // e += |value|
  input  logic                          add_late,         // l += |value|
  input  logic                          decide,
  input  logic signed [PILOT_SUM_W-1:0] value,
  output logic                          done,
  output logic                          earlier,          // e > l + floor(l / 4)
  output logic                          later             // l > e + floor(e / 4)
);

  localparam int W = 18;

  // LEVELS AND COMPARISONS
  // e and l collect |Re| and |Im| of both antennas' PE and PL. The decision then takes four
  // steps on the same adder.
  logic         deciding;
  logic [1:0]   step;
  logic [W-1:0] early_level;
  logic [W-1:0] late_level;
  logic [W-1:0] bound;
  logic         value_negative;
  logic [W-1:0] operand_a;
  logic [W-1:0] operand_b;
  logic         carry_in;
  logic [W-1:0] total;

  assign value_negative = value[PILOT_SUM_W-1];

  always_comb begin
    operand_a = add_late ? late_level : early_level;
    operand_b = W'(value) ^ {W{value_negative}};
    carry_in = value_negative;
    if (deciding) begin
      carry_in = 1'b0;
      case (step)
        2'd0: begin
          operand_a = late_level;
          operand_b = late_level >> 2;
        end
        2'd1: begin
          operand_a = early_level;
          operand_b = ~bound;
        end
        2'd2: begin
          operand_a = early_level;
          operand_b = early_level >> 2;
        end
        default: begin
          operand_a = late_level;
          operand_b = ~bound;
        end
      endcase
    end
  end

  // a + ~b is a - b - 1, which is not negative exactly when a > b.
  assign total = operand_a + operand_b + W'(carry_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      step <= '0;
      early_level <= '0;
      late_level <= '0;
      bound <= '0;
      earlier <= 1'b0;
      later <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= deciding & (step == 2'd3);
      if (start) begin
        deciding <= 1'b0;
        early_level <= '0;
        late_level <= '0;
      end else if (decide) begin
        deciding <= 1'b1;
        step <= '0;
      end else if (deciding) begin
        step <= step + 2'd1;
        case (step)
          2'd0, 2'd2: bound <= total;
          2'd1: earlier <= ~total[W-1];
          default: begin
            later <= ~total[W-1];
            deciding <= 1'b0;
          end
        endcase
      end else if (add_early) begin
        early_level <= total;
      end else if (add_late) begin
        late_level <= total;
      end
    end
  end

endmodule
