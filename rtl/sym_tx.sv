// Symbol port that sends each soft symbol as an I byte and a Q byte from the symbol FIFO.
module sym_tx (
  input  logic        clk_sample,
  input  logic        rst_n,            // sample domain
  input  logic        clk_core,
  input  logic        core_rst_n,       // core datapath
  input  logic        sym_wr_en,
  input  logic [16:0] sym_wr_data,      // {hslot, I, Q}
  output logic        sym_wr_full,
  output logic [7:0]  sym_data,
  output logic        sym_valid,
  output logic        sym_hslot
);

  // SYMBOL FIFO
  logic        fifo_pop;
  logic [16:0] fifo_head;
  logic        fifo_empty;

  async_fifo #(
    .WIDTH      (17),
    .DEPTH_LOG2 (4)
  ) u_sym_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_en    (sym_wr_en),
    .wr_data  (sym_wr_data),
    .wr_full  (sym_wr_full),
    .rd_clk   (clk_sample),
    .rd_rst_n (rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_head),
    .rd_empty (fifo_empty)
  );

  // BYTE SEQUENCE
  // The entry is popped with the I byte and Q waits in its own register, so a core-side
  // reset that empties the FIFO never splits a symbol.
  logic       q_pending;
  logic [7:0] q_byte;

  assign fifo_pop = !q_pending && !fifo_empty;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      q_pending <= 1'b0;
      q_byte <= '0;
      sym_data <= '0;
      sym_valid <= 1'b0;
      sym_hslot <= 1'b0;
    end else begin
      if (q_pending) begin
        q_pending <= 1'b0;
        sym_data <= q_byte;
        sym_valid <= 1'b1;
        sym_hslot <= 1'b0;
      end else if (fifo_pop) begin
        q_pending <= 1'b1;
        q_byte <= fifo_head[7:0];
        sym_data <= fifo_head[15:8];
        sym_valid <= 1'b1;
        sym_hslot <= fifo_head[16];
      end else begin
        sym_data <= '0;
        sym_valid <= 1'b0;
        sym_hslot <= 1'b0;
      end
    end
  end

endmodule
