// Control and status registers behind the SPI port, with the interrupt and the finger register bus.
module regfile
  import fld_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    spi_rd_req,          // toggle, SPI domain
  input  logic [6:0]              spi_rd_addr,
  output logic                    spi_rd_ack,          // toggle
  output logic [15:0]             spi_rd_data,
  input  logic                    spi_wr_req,          // toggle, SPI domain
  input  logic [6:0]              spi_wr_addr,
  input  logic [15:0]             spi_wr_data,
  output logic                    spi_wr_ack,          // toggle

  output logic                    dp_reset,
  output logic                    smp_reset,
  output logic                    resync,              // pulse
  output logic [SECTOR_W-1:0]     serving,
  output logic [7:0]              deskew_lag,
  output logic [3:0]              sym_shift,
  output logic [SECTORS*6-1:0]    mac_index,           // sector j at [6j+5:6j]
  output logic [15*16-1:0]        drc_thr,             // threshold k at [16k-1:16k-16]

  output logic                    cfg_wr,
  output logic [5:0]              cfg_addr,
  output logic [15:0]             cfg_wdata,
  input  logic [15:0]             cfg_rdata,

  input  logic                    aligned,
  input  logic                    armed,
  input  logic [CHIP_W-1:0]       wr_chip,
  input  logic                    frame_err_toggle,    // sample domain
  input  logic                    frame_miss_toggle,   // sample domain
  input  logic                    smp_overflow_toggle, // sample domain
  input  logic                    buf_overflow,
  input  logic                    buf_underflow,
  input  logic                    strobe_err,
  input  logic                    late_symbol,
  input  logic                    sym_overflow,
  input  logic                    decision_valid,
  input  logic [3:0]              decision_drc,
  input  logic [2:0]              decision_cover,
  input  logic [11:0]             decision_rpc,
  output logic                    irq
);

  localparam logic [15:0] CHIP_ID = 16'h5946;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDR_SERVING = 7'h04;
  localparam logic [6:0] ADDR_DESKEW_LAG = 7'h05;
  localparam logic [6:0] ADDR_SYM_SHIFT = 7'h06;
  localparam logic [6:0] ADDR_SYSTIME = 7'h07;
  localparam logic [6:0] ADDR_DRC_LAST = 7'h0E;
  localparam logic [6:0] ADDR_RPC_LAST = 7'h0F;

  // REQUEST SYNCHRONIZERS
  logic        rd_req_seen;
  logic        wr_req_seen;
  logic        rd_req_taken;
  logic        rd_start;
  logic        wr_start;

  sync2 #(.WIDTH(2)) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({spi_rd_req, spi_wr_req}),
    .q     ({rd_req_seen, wr_req_seen})
  );

  // The acknowledge toggles follow the requests once the held data has been taken.
  assign rd_start = rd_req_seen != rd_req_taken;
  assign wr_start = wr_req_seen != spi_wr_ack;

  // REQUEST CAPTURE
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        write_valid;
  logic [6:0]  read_addr;
  logic [2:0]  read_stage;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      spi_wr_ack <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_valid <= 1'b0;
      rd_req_taken <= 1'b0;
      read_addr <= '0;
      read_stage <= '0;
    end else begin
      write_valid <= wr_start;
      if (wr_start) begin
        spi_wr_ack <= wr_req_seen;
        write_addr <= spi_wr_addr;
        write_data <= spi_wr_data;
      end
      read_stage <= {read_stage[1:0], rd_start};
      if (rd_start) begin
        rd_req_taken <= rd_req_seen;
        read_addr <= spi_rd_addr;
      end
    end
  end

  assign cfg_wdata = write_data;

  // ADDRESS DECODE
  logic finger_write;
  logic finger_read;
  logic write_to_ctrl;
  logic write_to_status;

  assign finger_write = write_addr[6] && (32'(write_addr[5:2]) < FINGERS);
  assign finger_read = read_addr[6] && (32'(read_addr[5:2]) < FINGERS);
  assign write_to_ctrl = write_valid && (write_addr == ADDR_CTRL);
  assign write_to_status = write_valid && (write_addr == ADDR_STATUS);

  // FINGER REGISTER BUS
  // Finger registers sit in the rake, which the datapath reset clears, so they read 0 and
  // ignore writes while the bit is set.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
    end else begin
      cfg_wr <= write_valid && finger_write && !dp_reset;
      if (write_valid) begin
        cfg_addr <= write_addr[5:0];
      end else if (read_stage[0]) begin
        cfg_addr <= read_addr[5:0];
      end
    end
  end

  // CONTROL REGISTERS
  logic                ctrl_dp_reset;
  logic                ctrl_smp_reset;
  logic [6:0]          irq_mask;
  logic [5:0]          mac_index_q [SECTORS];
  logic [15:0]         drc_thr_q [1:15];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_dp_reset <= 1'b0;
      ctrl_smp_reset <= 1'b0;
      resync <= 1'b0;
      irq_mask <= '0;
      serving <= '0;
      deskew_lag <= 8'd64;
      sym_shift <= 4'd4;
      for (int j = 0; j < SECTORS; j++) begin
        mac_index_q[j] <= '0;
      end
      for (int k = 1; k < 16; k++) begin
        drc_thr_q[k] <= '0;
      end
    end else begin
      resync <= write_to_ctrl && write_data[2];
      if (write_to_ctrl) begin
        ctrl_dp_reset <= write_data[0];
        ctrl_smp_reset <= write_data[1];
      end
      if (write_valid && (write_addr == ADDR_IRQ_MASK)) begin
        irq_mask <= write_data[6:0];
      end
      if (write_valid && (write_addr == ADDR_SERVING)) begin
        serving <= write_data[SECTOR_W-1:0];
      end
      if (write_valid && (write_addr == ADDR_DESKEW_LAG)) begin
        deskew_lag <= write_data[7:0];
      end
      if (write_valid && (write_addr == ADDR_SYM_SHIFT)) begin
        sym_shift <= write_data[3:0];
      end
      for (int j = 0; j < SECTORS; j++) begin
        if (write_valid && (write_addr == 7'(8 + j))) begin
          mac_index_q[j] <= write_data[5:0];
        end
      end
      for (int k = 1; k < 16; k++) begin
        if (write_valid && (write_addr == 7'(16 + k))) begin
          drc_thr_q[k] <= write_data;
        end
      end
    end
  end

  // Scan holds the reset bits off, so that shifting through them resets nothing.
  assign dp_reset = ctrl_dp_reset & ~test_mode;
  assign smp_reset = ctrl_smp_reset & ~test_mode;

  always_comb begin
    for (int j = 0; j < SECTORS; j++) begin
      mac_index[6*j +: 6] = mac_index_q[j];
    end
    for (int k = 1; k < 16; k++) begin
      drc_thr[16*(k-1) +: 16] = drc_thr_q[k];
    end
  end

  // SAMPLE-DOMAIN EVENTS
  logic [2:0] sample_seen;
  logic [2:0] sample_taken;
  logic [2:0] sample_event;

  sync2 #(.WIDTH(3)) u_event_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({smp_overflow_toggle, frame_miss_toggle, frame_err_toggle}),
    .q     (sample_seen)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample_taken <= '0;
    end else begin
      sample_taken <= sample_seen;
    end
  end

  assign sample_event = sample_seen ^ sample_taken;

  // STATUS
  logic [6:0] status;
  logic [6:0] status_event;
  logic [6:0] status_clear;

  assign status_event[0] = sample_event[0];
  assign status_event[1] = sample_event[1];
  assign status_event[2] = sample_event[2] | buf_overflow;
  assign status_event[3] = buf_underflow;
  assign status_event[4] = strobe_err;
  assign status_event[5] = late_symbol;
  assign status_event[6] = sym_overflow;
  assign status_clear = write_to_status ? write_data[6:0] : 7'd0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      irq <= |(status & irq_mask);
    end
  end

  // LAST DECISION
  logic        decided;
  logic [3:0]  drc_last;
  logic [2:0]  cover_last;
  logic [11:0] rpc_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      drc_last <= '0;
      cover_last <= '0;
      rpc_last <= '0;
    end else if (decision_valid) begin
      decided <= 1'b1;
      drc_last <= decision_drc;
      cover_last <= decision_cover;
      rpc_last <= decision_rpc;
    end
  end

  // READ MUX
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {14'd0, ctrl_smp_reset, ctrl_dp_reset};
      ADDR_STATUS: read_value = {6'd0, armed, aligned, 1'b0, status};
      ADDR_IRQ_MASK: read_value = {9'd0, irq_mask};
      ADDR_SERVING: read_value = {13'd0, serving};
      ADDR_DESKEW_LAG: read_value = {8'd0, deskew_lag};
      ADDR_SYM_SHIFT: read_value = {12'd0, sym_shift};
      ADDR_SYSTIME: read_value = {1'b0, wr_chip};
      ADDR_DRC_LAST: read_value = {8'd0, decided, cover_last, drc_last};
      ADDR_RPC_LAST: read_value = {4'd0, rpc_last};
      default: read_value = '0;
    endcase
    for (int j = 0; j < SECTORS; j++) begin
      if (read_addr == 7'(8 + j)) begin
        read_value = {10'd0, mac_index_q[j]};
      end
    end
    for (int k = 1; k < 16; k++) begin
      if (read_addr == 7'(16 + k)) begin
        read_value = drc_thr_q[k];
      end
    end
    if (finger_read && !dp_reset) begin
      read_value = cfg_rdata;
    end
  end

  // READ RESPONSE
  // cfg_rdata answers the cfg_addr of the previous cycle, which is two stages after the
  // capture, so every register is sampled in the third stage.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      spi_rd_ack <= 1'b0;
      spi_rd_data <= '0;
    end else if (read_stage[2]) begin
      spi_rd_ack <= rd_req_taken;
      spi_rd_data <= read_value;
    end
  end

endmodule
