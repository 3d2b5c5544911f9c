// Half-band decimator from eight to four samples a chip for I and Q of both antennas.
module hbf_decim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [32:0] fifo_data,           // {tag, Q1, I1, Q0, I0}
  input  logic        fifo_empty,
  output logic        fifo_rd,
  input  logic        armed,
  output logic        align,               // aligning tag popped
  output logic        tag_check,           // later tag popped
  output logic [14:0] tag_chip,
  output logic        dec_valid,
  output logic [1:0]  dec_quarter,
  output logic [31:0] dec_data             // {Q1, I1, Q0, I0}
);

  // GROUP COUNT
  // Group n = 0 is the one with the aligning tag. Output z[m] needs x[2m + 3], so it is
  // started by the pop of every odd group, and the pop of group 1 (m = -1) is skipped.
  logic        pop;
  logic        tag;
  logic        run;                        // aligned or aligning
  logic        skip_next;
  logic [17:0] group;
  logic [17:0] group_next;
  logic [1:0]  quarter_now;                // m mod 4 for the output started now
  logic        start_now;

  assign pop = !fifo_empty;
  assign fifo_rd = pop;
  assign tag = fifo_data[32];
  assign align = pop && tag && armed;
  assign group_next = align ? '0 : group + 18'd1;
  assign quarter_now = group[2:1] - 2'd1;
  assign start_now = pop && !align && group_next[0] && run && !skip_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      run <= 1'b0;
      skip_next <= 1'b0;
      tag_check <= 1'b0;
      tag_chip <= '0;
    end else begin
      if (pop) begin
        group <= group_next;
      end
      if (align) begin
        run <= 1'b1;
      end else if (armed) begin
        run <= 1'b0;
      end
      if (align) begin
        skip_next <= 1'b1;
      end else if (pop && group_next[0]) begin
        skip_next <= 1'b0;
      end
      tag_check <= pop && tag && !armed && run;
      tag_chip <= group_next[17:3];
    end
  end

  // HISTORY
  logic [31:0] history [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        history[i] <= '0;
      end
    end else if (pop) begin
      history[0] <= fifo_data[31:0];
      for (int i = 1; i < 6; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // FILTER PIPELINE
  // z = -x0 + 9 x2 + 16 x3 + 9 x4 - x6 with x0 the group being popped, so the first stage
  // reads the history one place earlier. An alignment flushes the outputs in flight, because
  // they were numbered by the old group count.
  logic               valid_a;
  logic               valid_b;
  logic [1:0]         quarter_a;
  logic [1:0]         quarter_b;
  logic signed [8:0]  outer_a [4];         // x2 + x4
  logic signed [8:0]  edge_a [4];          // x0 + x6
  logic signed [7:0]  centre_a [4];        // x3
  logic signed [12:0] outer_b [4];
  logic signed [13:0] inner_b [4];
  logic signed [14:0] sum_c [4];
  logic signed [9:0]  shifted_c [4];
  logic [7:0]         clipped_c [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      quarter_a <= '0;
      for (int j = 0; j < 4; j++) begin
        outer_a[j] <= '0;
        edge_a[j] <= '0;
        centre_a[j] <= '0;
      end
    end else begin
      valid_a <= start_now;
      quarter_a <= quarter_now;
      for (int j = 0; j < 4; j++) begin
        outer_a[j] <= 9'(signed'(history[1][8*j +: 8])) + 9'(signed'(history[3][8*j +: 8]));
        edge_a[j] <= 9'(signed'(fifo_data[8*j +: 8])) + 9'(signed'(history[5][8*j +: 8]));
        centre_a[j] <= signed'(history[2][8*j +: 8]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      quarter_b <= '0;
      for (int j = 0; j < 4; j++) begin
        outer_b[j] <= '0;
        inner_b[j] <= '0;
      end
    end else begin
      valid_b <= valid_a && !align;
      quarter_b <= quarter_a;
      for (int j = 0; j < 4; j++) begin
        outer_b[j] <= (13'(outer_a[j]) <<< 3) + 13'(outer_a[j]);
        inner_b[j] <= (14'(centre_a[j]) <<< 4) - 14'(edge_a[j]) + 14'sd16;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_c[j] = 15'(outer_b[j]) + 15'(inner_b[j]);
      shifted_c[j] = 10'(sum_c[j] >>> 5);
      if (shifted_c[j] > 10'sd127) begin
        clipped_c[j] = 8'h7f;
      end else if (shifted_c[j] < -10'sd127) begin
        clipped_c[j] = 8'h81;
      end else begin
        clipped_c[j] = shifted_c[j][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_quarter <= '0;
      dec_data <= '0;
    end else begin
      dec_valid <= valid_b && !align;
      dec_quarter <= quarter_b;
      if (valid_b) begin
        dec_data <= {clipped_c[3], clipped_c[2], clipped_c[1], clipped_c[0]};
      end
    end
  end

endmodule
