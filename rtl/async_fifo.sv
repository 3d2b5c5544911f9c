// Dual-clock FIFO with Gray pointers, first-word fall-through and a joint reset of both sides.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;
  localparam logic [PTR_W-1:0] FULL_FLIP = {2'b11, {(PTR_W - 2){1'b0}}};

  // The writer leads the reset handshake. It holds its pointer at zero after its own reset
  // or after the reader's, and starts only when the reader reports that it has seen the
  // writer held and is holding too. The reader starts when it sees the writer running.
  // Pointers take one stage more than the hold flags, so a pointer that was cleared by an
  // asynchronous reset is never used before the hold flag that came with it.

  logic             wr_hold;                 // writer pointer held at zero
  logic             rd_hold;                 // reader pointer held at zero
  logic             rd_armed;                // reader has seen the writer held
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;

  // STORAGE
  // The words have no reset, so no reset released in the other clock domain reaches them.
  // The reader takes a word only below the write pointer that it has synchronized, and that
  // pointer restarts at zero after a reset of either side, so every word taken was written since.
  logic [WIDTH-1:0] store [DEPTH];
  logic             wr_push;

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  assign rd_data = store[rd_bin[DEPTH_LOG2-1:0]];

  // WRITE SIDE
  logic             rd_armed_w;
  logic             rd_hold_w;
  logic [PTR_W-1:0] rd_gray_w2;
  logic [PTR_W-1:0] rd_gray_w3;
  logic             wr_hold_next;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_next;

  sync2 #(.WIDTH(2)) u_rd_flags_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_armed, rd_hold}),
    .q     ({rd_armed_w, rd_hold_w})
  );

  sync2 #(.WIDTH(PTR_W)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_w2)
  );

  always_comb begin
    if (!wr_hold) begin
      wr_hold_next = !rd_armed_w;
    end else begin
      wr_hold_next = !(rd_armed_w && rd_hold_w);
    end
  end

  assign wr_push = wr_en && !wr_full;
  assign wr_bin_next = wr_hold_next ? '0 : wr_bin + PTR_W'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_w3 <= '0;
      wr_hold <= 1'b1;
      wr_bin <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
    end else begin
      rd_gray_w3 <= rd_gray_w2;
      wr_hold <= wr_hold_next;
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_hold_next || (wr_gray_next == (rd_gray_w3 ^ FULL_FLIP));
    end
  end

  // READ SIDE
  logic             wr_hold_r;
  logic [PTR_W-1:0] wr_gray_r2;
  logic [PTR_W-1:0] wr_gray_r3;
  logic             rd_pop;
  logic             rd_hold_next;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;

  sync2 #(.WIDTH(1)) u_wr_hold_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_hold),
    .q     (wr_hold_r)
  );

  sync2 #(.WIDTH(PTR_W)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_r2)
  );

  always_comb begin
    if (!rd_hold) begin
      rd_hold_next = wr_hold_r;
    end else begin
      rd_hold_next = !(rd_armed && !wr_hold_r);
    end
  end

  assign rd_pop = rd_en && !rd_empty;
  assign rd_bin_next = rd_hold_next ? '0 : rd_bin + PTR_W'(rd_pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_r3 <= '0;
      rd_armed <= 1'b0;
      rd_hold <= 1'b1;
      rd_bin <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      wr_gray_r3 <= wr_gray_r2;
      rd_armed <= rd_armed || wr_hold_r;
      rd_hold <= rd_hold_next;
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      rd_empty <= rd_hold_next || (rd_gray_next == wr_gray_r3);
    end
  end

endmodule
