// Sample ring of eight 512x64 banks with its chip buffer, write slots and read pipeline.
module smp_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  frame_cycle,
  input  logic        armed,
  input  logic        aligned,
  input  logic        align,
  input  logic        dec_valid,
  input  logic [1:0]  dec_quarter,
  input  logic [31:0] dec_data,            // {Q1, I1, Q0, I0}
  output logic        wr_done,             // high in frame cycle 95 of a chip write
  output logic [14:0] wr_done_chip,
  output logic        overflow,
  output logic        underflow,
  input  logic        rd_valid,
  input  logic [11:0] rd_addr,
  output logic [63:0] rd_data
);

  import fld_pkg::*;

  // RUN STATE
  logic active;                            // chips since the aligning tag go to the ring

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (align) begin
      active <= 1'b1;
    end else if (armed) begin
      active <= 1'b0;
    end
  end

  // CHIP ASSEMBLY
  // Quarters 0 to 2 wait here, and quarter 3 completes the two words of the chip.
  logic [47:0]  part_ant0;
  logic [47:0]  part_ant1;
  logic         push;
  logic [127:0] push_words;                // {antenna 1, antenna 0}

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_ant0 <= '0;
      part_ant1 <= '0;
    end else if (dec_valid && (dec_quarter != 2'd3)) begin
      case (dec_quarter)
        2'd0: begin
          part_ant0[15:0] <= dec_data[15:0];
          part_ant1[15:0] <= dec_data[31:16];
        end
        2'd1: begin
          part_ant0[31:16] <= dec_data[15:0];
          part_ant1[31:16] <= dec_data[31:16];
        end
        default: begin
          part_ant0[47:32] <= dec_data[15:0];
          part_ant1[47:32] <= dec_data[31:16];
        end
      endcase
    end
  end

  assign push = active && dec_valid && (dec_quarter == 2'd3);
  assign push_words = {dec_data[31:16], part_ant1, dec_data[15:0], part_ant0};

  // CHIP BUFFER
  // Two chips wait for the write slots. The head leaves at the end of frame cycle 95.
  logic [127:0] slot_head;
  logic [127:0] slot_tail;
  logic [1:0]   count;
  logic         pop;
  logic         drop;

  assign pop = wr_done;
  assign drop = push && !align && (count == 2'd2) && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      count <= '0;
    end else if (align || !active) begin
      count <= '0;
    end else begin
      if (pop) begin
        slot_head <= slot_tail;
      end
      if (push && !drop) begin
        if ((count == 2'd0) || ((count == 2'd1) && pop)) begin
          slot_head <= push_words;
        end else begin
          slot_tail <= push_words;
        end
      end
      count <= count + 2'(push && !drop) - 2'(pop);
    end
  end

  // WRITE SLOTS
  // The decision is taken in frame cycle 93 and registered, so the banks see stable write
  // controls in cycles 94 (antenna 0) and 95 (antenna 1).
  logic        slot_decide;
  logic        writing;
  logic [14:0] write_chip;
  logic [7:0]  write_bank;                 // one-hot
  logic [8:0]  write_row;
  logic [63:0] write_word;
  logic        missed;

  assign slot_decide = (frame_cycle == 7'(WR_SLOT_ANT0 - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      wr_done <= 1'b0;
      write_chip <= '0;
      write_bank <= '0;
      write_row <= '0;
      write_word <= '0;
      missed <= 1'b0;
      underflow <= 1'b0;
      overflow <= 1'b0;
    end else begin
      underflow <= 1'b0;
      overflow <= drop;
      if (align) begin
        // A new alignment drops a write of the old one that is under way.
        writing <= 1'b0;
        wr_done <= 1'b0;
        write_chip <= '0;
        missed <= 1'b0;
      end else begin
        wr_done <= writing && (frame_cycle == 7'(WR_SLOT_ANT0));
        if (wr_done) begin
          write_chip <= write_chip + 15'd1;
        end
        if (slot_decide) begin
          writing <= active && (count != 2'd0);
          write_bank <= 8'(1) << write_chip[10:8];
          write_row <= {write_chip[7:0], 1'b0};
          write_word <= slot_head[63:0];
          if (active && (count != 2'd0)) begin
            missed <= 1'b0;
          end else if (aligned) begin
            missed <= 1'b1;
            underflow <= missed;
          end else begin
            missed <= 1'b0;
          end
        end else if (writing && (frame_cycle == 7'(WR_SLOT_ANT0))) begin
          write_row[0] <= 1'b1;
          write_word <= slot_head[127:64];
        end else if (frame_cycle == 7'(WR_SLOT_ANT1)) begin
          writing <= 1'b0;
        end
      end
    end
  end

  assign wr_done_chip = write_chip;

  // BANK ACCESS
  logic [2:0]  read_bank;
  logic [7:0]  read_select;                // E0 to E1, one-hot
  logic [8:0]  bank_addr;
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [63:0] bank_dout [8];

  assign read_bank = rd_addr[11:9];
  assign read_select = rd_valid ? (8'(1) << read_bank) : 8'd0;
  assign bank_addr = writing ? write_row : rd_addr[8:0];
  assign bank_wen = writing ? write_bank : 8'd0;
  assign bank_men = bank_wen | read_select;

  sram_512x64 u_bank0 (
    .clk  (clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (read_select[0]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[0])
  );

  sram_512x64 u_bank1 (
    .clk  (clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (read_select[1]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[1])
  );

  sram_512x64 u_bank2 (
    .clk  (clk),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .ren  (read_select[2]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[2])
  );

  sram_512x64 u_bank3 (
    .clk  (clk),
    .men  (bank_men[3]),
    .wen  (bank_wen[3]),
    .ren  (read_select[3]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[3])
  );

  sram_512x64 u_bank4 (
    .clk  (clk),
    .men  (bank_men[4]),
    .wen  (bank_wen[4]),
    .ren  (read_select[4]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[4])
  );

  sram_512x64 u_bank5 (
    .clk  (clk),
    .men  (bank_men[5]),
    .wen  (bank_wen[5]),
    .ren  (read_select[5]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[5])
  );

  sram_512x64 u_bank6 (
    .clk  (clk),
    .men  (bank_men[6]),
    .wen  (bank_wen[6]),
    .ren  (read_select[6]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[6])
  );

  sram_512x64 u_bank7 (
    .clk  (clk),
    .men  (bank_men[7]),
    .wen  (bank_wen[7]),
    .ren  (read_select[7]),
    .addr (bank_addr),
    .din  (write_word),
    .dout (bank_dout[7])
  );

  // E1 READ SELECT
  logic [7:0] select_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_e1 <= '0;
    end else begin
      select_e1 <= read_select;
    end
  end

  // E2 CAPTURE
  // Each bank's capture register runs on its own gated clock, enabled only in the cycle after
  // a read of that bank, and its output is masked by the registered one-hot select. Only the
  // bank read two cycles earlier reaches the OR tree.
  logic [7:0]  capture_clk;
  logic [7:0]  select_e2;
  logic [63:0] masked [8];

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic [63:0] capture;

    clk_gate u_capture_gate (
      .clk     (clk),
      .en      (select_e1[b]),
      .test_en (scan_en),
      .gclk    (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= bank_dout[b];
      end
    end

    assign masked[b] = capture & {64{select_e2[b]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_e2 <= '0;
    end else begin
      select_e2 <= select_e1;
    end
  end

  // E3 OR TREE AND READ REGISTER
  // Banks 2p and 2p + 1 face channel p. Channels 0 and 1 form the east column, 2 and 3 the
  // west column, and the last level crosses the gap.
  logic [63:0] channel_or [4];
  logic [63:0] column_or [2];

  for (genvar p = 0; p < 4; p++) begin : g_channel
    assign channel_or[p] = masked[2*p] | masked[2*p+1];
  end

  assign column_or[0] = channel_or[0] | channel_or[1];
  assign column_or[1] = channel_or[2] | channel_or[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= column_or[0] | column_or[1];
    end
  end

endmodule
