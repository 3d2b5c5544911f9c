// Chip frame counter, ring write pointer and alignment of system time to the slot strobe.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset,           // CTRL.SMP_RESET
  input  logic        resync,              // CTRL.RESYNC write
  input  logic        smp_overflow_toggle, // sample domain
  input  logic        buf_overflow,
  input  logic        buf_underflow,
  input  logic        align,
  input  logic        tag_check,
  input  logic [14:0] tag_chip,
  input  logic        wr_done,
  input  logic [14:0] wr_done_chip,
  output logic [6:0]  frame_cycle,
  output logic [14:0] wr_chip,
  output logic        aligned,
  output logic        armed,
  output logic        strobe_err
);

  import fld_pkg::*;

  // CHIP FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (frame_cycle == 7'(FRAME_CYCLES - 1)) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 7'd1;
    end
  end

  // FIFO OVERFLOW EVENT
  // The toggle keeps its level through a datapath reset, so its first synchronized samples
  // after the reset only load the edge detector.
  logic       overflow_sync;
  logic       overflow_last;
  logic [1:0] overflow_warmup;
  logic       fifo_overflow;

  sync2 #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last <= 1'b0;
      overflow_warmup <= '0;
    end else begin
      overflow_last <= overflow_sync;
      if (overflow_warmup != 2'd3) begin
        overflow_warmup <= overflow_warmup + 2'd1;
      end
    end
  end

  assign fifo_overflow = (overflow_warmup == 2'd3) && (overflow_sync != overflow_last);

  // ALIGNMENT
  logic lose;

  assign lose = smp_reset || resync || fifo_overflow || buf_overflow || buf_underflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      aligned <= 1'b0;
    end else if (lose) begin
      armed <= 1'b1;
      aligned <= 1'b0;
    end else if (align) begin
      armed <= 1'b0;
    end else if (wr_done && !armed && (frame_cycle == 7'(WR_SLOT_ANT1))) begin
      aligned <= 1'b1;
    end
  end

  // WRITE POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_chip <= '0;
    end else if (wr_done && !armed && !lose && (frame_cycle == 7'(WR_SLOT_ANT1))) begin
      wr_chip <= wr_done_chip;
    end
  end

  // STROBE CHECK
  logic tag_near;

  assign tag_near = (tag_chip == 15'h7fff) || (tag_chip == 15'd0) || (tag_chip == 15'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_err <= 1'b0;
    end else begin
      strobe_err <= tag_check && aligned && !tag_near;
    end
  end

endmodule
