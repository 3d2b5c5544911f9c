// Maximal-ratio combiner that weights despread symbols, deskews them in a RAM and reads them out.
module combiner
  import fld_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic                     aligned,
  input  logic [6:0]               frame_cycle,
  input  logic [CHIP_W-1:0]        wr_chip,

  input  logic [SECTOR_W-1:0]      serving,
  input  logic [7:0]               deskew_lag,
  input  logic [3:0]               sym_shift,
  input  logic [SECTORS*6-1:0]     mac_index,        // sector j at [6j+5:6j]

  input  logic                     ds_valid,
  input  logic [3:0]               ds_finger,
  input  logic [SECTOR_W-1:0]      ds_sector,
  input  logic                     ds_mac,
  input  logic [4:0]               ds_hslot,
  input  logic [5:0]               ds_period,
  input  logic [3:0]               ds_code,
  input  logic [12:0]              ds_i0,
  input  logic [12:0]              ds_q0,
  input  logic [12:0]              ds_i1,
  input  logic [12:0]              ds_q1,
  input  logic                     pil_valid,
  input  logic [SECTOR_W-1:0]      pil_sector,
  /* verilator lint_off UNUSEDSIGNAL */         // only the parity of the half slot is used
  input  logic [4:0]               pil_hslot,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]               weight_stream,
  input  logic [7:0]               weight_i,
  input  logic [7:0]               weight_q,

  output logic                     mac_valid,
  output logic [SECTOR_W-1:0]      mac_sector,
  output logic [1:0]               mac_group,        // g mod 4
  output logic signed [16:0]       mac_rpc_term,
  output logic signed [16:0]       mac_lock_term,
  output logic                     decide,

  output logic                     sym_wr_en,
  output logic [16:0]              sym_wr_data,      // {hslot, I, Q}
  input  logic                     sym_wr_full,
  output logic                     late_symbol,
  output logic                     sym_overflow
);

  localparam logic [CHIP_W-1:0] FIRST_READ = 15'd678;       // V(0) + Q(0) at lag 0

  // READOUT SCHEDULE
  // next_hslot and next_period name the next period to read out, and read_chip holds its
  // chip V(k) + Q(p) at lag 0. The period is due once wr_chip - L has reached read_chip, so
  // a lag change moves the due chip of the periods not yet read and never skips or repeats
  // one.
  logic [7:0]        lag;
  logic [CHIP_W-1:0] lead;                    // wr_chip - L - read_chip
  logic              due;
  logic              chip_parity;
  logic              chip_moved;
  logic              decision_armed;
  logic              was_aligned;
  logic              trigger;
  logic [4:0]        next_hslot;
  logic [5:0]        next_period;
  logic [CHIP_W-1:0] read_chip;
  logic              readout_pending;

  assign lag = (deskew_lag > 8'd200) ? 8'd200 : deskew_lag;
  assign lead = wr_chip - CHIP_W'(lag) - read_chip;

  // While aligned wr_chip steps by one chip or stays, so its lowest bit shows a new chip.
  assign chip_moved = wr_chip[0] != chip_parity;

  // A readout outlasts its frame, so periods that a lower lag has made overdue are read
  // one in every second chip.
  assign trigger = aligned && due && chip_moved && (frame_cycle == 7'd2) && !readout_pending;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      chip_parity <= 1'b0;
      was_aligned <= 1'b0;
      decision_armed <= 1'b0;
      decide <= 1'b0;
      next_hslot <= '0;
      next_period <= '0;
      read_chip <= FIRST_READ;
    end else begin
      was_aligned <= aligned;
      if (frame_cycle == 7'd1) begin
        due <= !lead[CHIP_W-1];
      end
      if (frame_cycle == 7'd2) begin
        chip_parity <= wr_chip[0];
      end

      // The decision comes at chip 538 of every even half slot from half slot 2 on, so
      // that no finger reports the next slot before it at any DESKEW_LAG.
      decide <= aligned && decision_armed && chip_moved && (frame_cycle == 7'd2) &&
                (wr_chip[10:0] == 11'd538);

      if (!aligned) begin
        decision_armed <= 1'b0;
        next_hslot <= '0;
        next_period <= '0;
        read_chip <= FIRST_READ;
      end else begin
        if (wr_chip[10]) begin
          decision_armed <= 1'b1;
        end
        if (trigger) begin
          if (next_period == 6'd49) begin
            next_hslot <= next_hslot + 5'd1;
            next_period <= '0;
            read_chip <= read_chip + 15'd112;
          end else begin
            next_period <= next_period + 6'd1;
            read_chip <= read_chip + ((next_period == 6'd24) ? 15'd144 : 15'd16);
          end
        end
      end
    end
  end

  // PILOT FLAGS
  // reported[k mod 2] collects the serving reports of half slot k and is cleared by the
  // readout of its period 49, after the last report of k and before the first of k + 2.
  // The send decision is taken once, at the trigger of period 0, and a report in that
  // cycle still counts. Later reports of k cannot start the half slot in its middle.
  logic [1:0] reported;
  logic       serving_report;
  logic       send_hslot;

  assign serving_report = pil_valid && (pil_sector == serving);
  assign send_hslot = reported[next_hslot[0]] ||
                      (serving_report && (pil_hslot[0] == next_hslot[0]));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reported <= '0;
    end else if (!aligned) begin
      reported <= '0;
    end else begin
      if (trigger && (next_period == 6'd49)) begin
        reported[next_hslot[0]] <= 1'b0;
      end
      if (serving_report) begin
        reported[pil_hslot[0]] <= 1'b1;
      end
    end
  end

  // TRANSFER CAPTURE
  // Only data of the serving sector and MAC transfers of the sector's code r2 are taken.
  // The two antennas share the multipliers in turn, so taken transfers must be at least
  // two cycles apart.
  logic [3:0]          code_wanted;              // r2 of the sector's MAC index
  logic                take;
  logic                in_valid;
  logic                in_second;
  logic [3:0]          in_finger;
  logic [SECTOR_W-1:0] in_sector;
  logic                in_mac;
  logic [4:0]          in_hslot;
  logic [5:0]          in_period;
  logic [3:0]          in_code;
  logic [12:0]         in_i0;
  logic [12:0]         in_q0;
  logic [12:0]         in_i1;
  logic [12:0]         in_q1;

  always_comb begin
    code_wanted = '0;
    for (int j = 0; j < SECTORS; j++) begin
      if (32'(ds_sector) == j) begin
        code_wanted = mac_index[6*j +: 4];
      end
    end
  end

  assign take = ds_valid && aligned &&
                (ds_mac ? ((32'(ds_sector) < SECTORS) && (ds_code == code_wanted))
                        : (ds_sector == serving));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
      in_finger <= '0;
      in_sector <= '0;
      in_mac <= 1'b0;
      in_hslot <= '0;
      in_period <= '0;
      in_code <= '0;
      in_i0 <= '0;
      in_q0 <= '0;
      in_i1 <= '0;
      in_q1 <= '0;
    end else begin
      in_valid <= take;
      in_second <= in_valid;
      if (take) begin
        in_finger <= ds_finger;
        in_sector <= ds_sector;
        in_mac <= ds_mac;
        in_hslot <= ds_hslot;
        in_period <= ds_period;
        in_code <= ds_code;
        in_i0 <= ds_i0;
        in_q0 <= ds_q0;
        in_i1 <= ds_i1;
        in_q1 <= ds_q1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    assert (!(take && in_valid));
  end

  // LATE TRANSFERS
  logic in_late;
  logic in_data;
  logic in_mac_term;
  logic [3:0] in_block;

  // Late when the transfer lies up to half the {k, p} range before the next period to read.
  assign in_late = 11'({in_hslot, in_period} - {next_hslot, next_period}) >= 11'd1024;
  assign in_data = in_valid && !in_mac;
  assign in_mac_term = in_valid && in_mac;
  assign in_block = {in_hslot[2:0], 1'b0} + in_period[3:0];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      late_symbol <= 1'b0;
    end else begin
      late_symbol <= in_data && in_late;
    end
  end

  // WEIGHTING
  // v = d0 conj(E0) + d1 conj(E1), antenna 0 in the first cycle and antenna 1 in the
  // second.
  typedef struct packed {
    logic                mac;
    logic [7:0]          address;               // {block, code}, or {sector, group}
  } pipe_t;

  pipe_t               pipe [4];
  logic [3:0]          pipe_valid;
  logic signed [12:0]  operand_di;
  logic signed [12:0]  operand_dq;
  logic signed [7:0]   operand_ei;
  logic signed [7:0]   operand_eq;
  logic signed [20:0]  product_ii;
  logic signed [20:0]  product_qq;
  logic signed [20:0]  product_qi;
  logic signed [20:0]  product_iq;
  logic signed [22:0]  sum_re;
  logic signed [22:0]  sum_im;
  logic signed [22:0] part_re;
  logic signed [22:0] part_im;

  assign weight_stream = {in_finger, in_second};
  assign part_re = 23'(product_ii) + 23'(product_qq);
  assign part_im = 23'(product_qi) - 23'(product_iq);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        pipe[n] <= '0;
      end
      pipe_valid <= '0;
      operand_di <= '0;
      operand_dq <= '0;
      operand_ei <= '0;
      operand_eq <= '0;
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], (in_data && !in_late) || in_mac_term};
      if (!aligned) begin
        pipe_valid <= '0;
      end
      pipe[0].mac <= in_mac;
      pipe[0].address <= in_mac ? {3'd0, in_sector, in_period[1:0]} : {in_block, in_code};
      for (int n = 1; n < 4; n++) begin
        pipe[n] <= pipe[n-1];
      end
      if (in_valid || in_second) begin
        operand_di <= in_second ? in_i1 : in_i0;
        operand_dq <= in_second ? in_q1 : in_q0;
        operand_ei <= weight_i;
        operand_eq <= weight_q;
      end
      product_ii <= operand_di * operand_ei;
      product_qq <= operand_dq * operand_eq;
      product_qi <= operand_dq * operand_ei;
      product_iq <= operand_di * operand_eq;
      if (pipe_valid[1]) begin
        sum_re <= part_re;
        sum_im <= part_im;
      end else if (pipe_valid[2]) begin
        sum_re <= sum_re + part_re;
        sum_im <= sum_im + part_im;
      end
    end
  end

  // SCALING
  // floor(v / 64) goes to the MAC decoder as it is and to the deskew RAM clipped to 16 bits.
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic [15:0]        clip_re;
  logic [15:0]        clip_im;

  assign scaled_re = sum_re[22:6];
  assign scaled_im = sum_im[22:6];

  always_comb begin
    clip_re = scaled_re[15:0];
    if (scaled_re[16] != scaled_re[15]) begin
      clip_re = scaled_re[16] ? 16'h8000 : 16'h7FFF;
    end
    clip_im = scaled_im[15:0];
    if (scaled_im[16] != scaled_im[15]) begin
      clip_im = scaled_im[16] ? 16'h8000 : 16'h7FFF;
    end
  end

  logic        update_pending;
  logic [7:0]  update_address;
  logic [31:0] update_value;                   // {Q, I}

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_sector <= '0;
      mac_group <= '0;
      mac_rpc_term <= '0;
      mac_lock_term <= '0;
    end else begin
      mac_valid <= pipe_valid[3] && pipe[3].mac;
      if (pipe_valid[3] && pipe[3].mac) begin
        mac_sector <= pipe[3].address[4:2];
        mac_group <= pipe[3].address[1:0];
        mac_rpc_term <= scaled_re;
        mac_lock_term <= scaled_im;
      end
    end
  end

  // DESKEW RAM OPERATIONS
  // An operation reads its word in an even cycle and writes it three cycles later, so
  // reads and writes never meet. An update adds a weighted symbol, a readout passes the
  // word to the symbol FIFO and writes zero. The previous operation has not written its
  // word when the next one reads, so the last written word is forwarded.
  typedef struct packed {
    logic       readout;
    logic       send;
    logic       marker;                        // first symbol of a half slot
    logic       slot;                          // which value register holds the update
    logic [7:0] address;
  } operation_t;

  logic        phase;                          // issue cycle when low
  logic        sweep;
  logic [7:0]  sweep_address;
  logic        issue_update;
  logic        issue_readout;
  operation_t  operation [3];
  logic [2:0]  operation_valid;
  logic [31:0] value_store [2];
  logic        value_slot;

  // The readout of a period waits until the transfers taken before its trigger have left
  // the multiplier pipe. It then issues a symbol every eight cycles, a little slower than
  // the port sends them (six), so the symbol FIFO holds a word or two and drains at once
  // when the alignment is lost.
  logic [3:0]  readout_wait;
  logic [3:0]  readout_block;
  logic [3:0]  readout_code;
  logic        readout_send;
  logic        readout_first;

  assign issue_update = !phase && !sweep && update_pending;
  assign issue_readout = !phase && !sweep && !update_pending && readout_pending &&
                         (readout_wait == 4'd0);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_address <= '0;
      update_value <= '0;
    end else if (!aligned) begin
      update_pending <= 1'b0;
    end else if (pipe_valid[3] && !pipe[3].mac) begin
      update_pending <= 1'b1;
      update_address <= pipe[3].address;
      update_value <= {clip_im, clip_re};
    end else if (issue_update) begin
      update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_wait <= '0;
      readout_block <= '0;
      readout_code <= '0;
      readout_send <= 1'b0;
      readout_first <= 1'b0;
    end else if (!aligned) begin
      readout_pending <= 1'b0;
    end else if (trigger) begin
      readout_pending <= 1'b1;
      readout_wait <= 4'd12;
      readout_block <= {next_hslot[2:0], 1'b0} + next_period[3:0];
      readout_code <= '0;
      if (next_period == 6'd0) begin
        readout_send <= send_hslot;
      end
      readout_first <= next_period == 6'd0;
    end else begin
      if (readout_wait != 4'd0) begin
        readout_wait <= readout_wait - 4'd1;
      end
      if (issue_readout) begin
        readout_wait <= 4'd7;
        readout_code <= readout_code + 4'd1;
        if (readout_code == 4'd15) begin
          readout_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      sweep <= 1'b1;
      sweep_address <= '0;
      for (int n = 0; n < 3; n++) begin
        operation[n] <= '0;
      end
      operation_valid <= '0;
      value_store[0] <= '0;
      value_store[1] <= '0;
      value_slot <= 1'b0;
    end else begin
      phase <= ~phase;
      if (was_aligned && !aligned) begin
        sweep <= 1'b1;
        sweep_address <= '0;
      end else if (sweep) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweep <= 1'b0;
        end
      end
      operation_valid <= {operation_valid[1:0], issue_update || issue_readout};
      if (sweep) begin
        operation_valid <= '0;
      end
      operation[0].readout <= issue_readout;
      operation[0].send <= readout_send;
      operation[0].marker <= readout_first && (readout_code == 4'd0);
      operation[0].slot <= value_slot;
      operation[0].address <= issue_update ? update_address : {readout_block, readout_code};
      for (int n = 1; n < 3; n++) begin
        operation[n] <= operation[n-1];
      end
      if (issue_update) begin
        value_store[value_slot] <= update_value;
        value_slot <= ~value_slot;
      end
    end
  end

  // READ-MODIFY-WRITE
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [31:0] ram_din;
  logic [31:0] ram_dout;
  logic [31:0] ram_q;
  logic        last_valid;
  logic [7:0]  last_address;
  logic [31:0] last_word;
  logic        forward;
  logic [31:0] base;
  logic [31:0] addend;
  logic [16:0] total_i;
  logic [16:0] total_q;
  logic [31:0] total;
  logic        write_due;

  assign write_due = operation_valid[2];
  assign base = forward ? last_word : ram_q;
  assign addend = value_store[operation[2].slot];
  assign total_i = 17'(signed'(base[15:0])) + 17'(signed'(addend[15:0]));
  assign total_q = 17'(signed'(base[31:16])) + 17'(signed'(addend[31:16]));

  always_comb begin
    total[15:0] = total_i[15:0];
    if (total_i[16] != total_i[15]) begin
      total[15:0] = total_i[16] ? 16'h8000 : 16'h7FFF;
    end
    total[31:16] = total_q[15:0];
    if (total_q[16] != total_q[15]) begin
      total[31:16] = total_q[16] ? 16'h8000 : 16'h7FFF;
    end
    if (operation[2].readout) begin
      total = '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_din <= '0;
      last_valid <= 1'b0;
      last_address <= '0;
      last_word <= '0;
      forward <= 1'b0;
      ram_q <= '0;
    end else begin
      ram_q <= ram_dout;
      // The last word never changes in the cycle before a computation, so the match is
      // registered one cycle early.
      forward <= last_valid && (last_address == operation[1].address);
      ram_men <= sweep || write_due || issue_update || issue_readout;
      ram_wen <= sweep || write_due;
      ram_ren <= !sweep && !write_due && (issue_update || issue_readout);
      if (sweep) begin
        ram_addr <= sweep_address;
        ram_din <= '0;
      end else if (write_due) begin
        ram_addr <= operation[2].address;
        ram_din <= total;
      end else if (issue_update) begin
        ram_addr <= update_address;
      end else begin
        ram_addr <= {readout_block, readout_code};
      end
      if (sweep) begin
        last_valid <= 1'b0;
      end else if (write_due) begin
        last_valid <= 1'b1;
        last_address <= operation[2].address;
        last_word <= total;
      end
    end
  end

  sram_256x32 u_deskew_ram (
    .clk  (clk_core),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  // SYMBOL OUTPUT
  // sat8(floor(acc / 2^SYM_SHIFT)) per part.
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic [7:0]         symbol_i;
  logic [7:0]         symbol_q;

  assign shifted_i = signed'(base[15:0]) >>> sym_shift;
  assign shifted_q = signed'(base[31:16]) >>> sym_shift;

  always_comb begin
    symbol_i = shifted_i[7:0];
    if (shifted_i > 16'sd127) begin
      symbol_i = 8'h7F;
    end else if (shifted_i < -16'sd128) begin
      symbol_i = 8'h80;
    end
    symbol_q = shifted_q[7:0];
    if (shifted_q > 16'sd127) begin
      symbol_q = 8'h7F;
    end else if (shifted_q < -16'sd128) begin
      symbol_q = 8'h80;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sym_wr_en <= 1'b0;
      sym_wr_data <= '0;
      sym_overflow <= 1'b0;
    end else begin
      // Symbols stop with the alignment, so none meets a FIFO that a sample reset holds.
      sym_wr_en <= write_due && operation[2].readout && operation[2].send && aligned;
      if (write_due && operation[2].readout) begin
        sym_wr_data <= {operation[2].marker, symbol_i, symbol_q};
      end
      sym_overflow <= sym_wr_en && sym_wr_full;
    end
  end

endmodule
