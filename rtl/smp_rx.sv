// Sample bus receiver that frames byte groups and tags them with the slot strobe.
module smp_rx (
  input  logic        clk,
  input  logic        rst_n,               // sample, datapath or chip reset
  input  logic        status_rst_n,        // chip reset only
  input  logic [7:0]  smp_data,
  input  logic        smp_frame,
  input  logic        slot_strobe,
  input  logic        fifo_full,
  output logic        fifo_wr,
  output logic [32:0] fifo_data,           // {tag, Q1, I1, Q0, I0}
  output logic        frame_err_toggle,
  output logic        frame_miss_toggle,
  output logic        smp_overflow_toggle
);

  // INPUT REGISTER
  logic [7:0] data_q;
  logic       frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      frame_q <= 1'b0;
    end else begin
      data_q <= smp_data;
      frame_q <= smp_frame;
    end
  end

  // SLOT STROBE EDGE
  // The synchronizer and edge detector sit on the chip reset, so a sample or datapath reset
  // never shows a strobe that is already high as a new edge. After the chip reset the edge
  // detector opens at the fourth clock edge, when strobe_d4, the last of the four stages,
  // holds a real sample.
  logic       strobe_sync;
  logic       strobe_d3;
  logic       strobe_d4;
  logic [2:0] strobe_warmup;
  logic       strobe_rise;

  sync2 #(.WIDTH(1)) u_strobe_sync (
    .clk   (clk),
    .rst_n (status_rst_n),
    .d     (slot_strobe),
    .q     (strobe_sync)
  );

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      strobe_d3 <= 1'b0;
      strobe_d4 <= 1'b0;
      strobe_warmup <= '0;
    end else begin
      strobe_d3 <= strobe_sync;
      strobe_d4 <= strobe_d3;
      if (strobe_warmup != 3'd4) begin
        strobe_warmup <= strobe_warmup + 3'd1;
      end
    end
  end

  assign strobe_rise = (strobe_warmup == 3'd4) && strobe_d3 && !strobe_d4;

  // GROUP FRAMING
  logic       locked;                      // first smp_frame seen
  logic [1:0] last_position;               // byte index of the previous byte
  logic [1:0] position;
  logic       take;
  logic       misplaced;
  logic       missing;
  logic       complete;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic       tag_pending;

  assign take = locked || frame_q;
  assign position = frame_q ? 2'd0 : last_position + 2'd1;
  assign misplaced = locked && frame_q && (last_position != 2'd3);
  assign missing = locked && !frame_q && (last_position == 2'd3);
  assign complete = take && (position == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      last_position <= 2'd3;
      byte0 <= '0;
      byte1 <= '0;
      byte2 <= '0;
    end else if (take) begin
      locked <= 1'b1;
      last_position <= position;
      case (position)
        2'd0: byte0 <= data_q;
        2'd1: byte1 <= data_q;
        2'd2: byte2 <= data_q;
        default: ;
      endcase
    end
  end

  // TAG AND FIFO WRITE
  // A strobe edge found by the detector in the cycle of a completing group goes to the next
  // group, which gives the three-edge distance between the first synchronizer stage and byte 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
      fifo_wr <= 1'b0;
      fifo_data <= '0;
    end else begin
      tag_pending <= strobe_rise || (tag_pending && !complete);
      fifo_wr <= complete;
      if (complete) begin
        fifo_data <= {tag_pending, data_q, byte2, byte1, byte0};
      end
    end
  end

  // STATUS EVENTS
  // A full FIFO is an overflow only once the FIFO has come out of its reset handshake, in
  // which it also reports full.
  logic fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready <= 1'b0;
    end else if (!fifo_full) begin
      fifo_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      frame_err_toggle <= 1'b0;
      frame_miss_toggle <= 1'b0;
      smp_overflow_toggle <= 1'b0;
    end else begin
      if (misplaced) begin
        frame_err_toggle <= !frame_err_toggle;
      end
      if (missing) begin
        frame_miss_toggle <= !frame_miss_toggle;
      end
      if (fifo_wr && fifo_full && fifo_ready) begin
        smp_overflow_toggle <= !smp_overflow_toggle;
      end
    end
  end

endmodule
