// Rake block: the fingers, their read scheduler and the finger registers.
module rake
  import fld_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  // Scan pins are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out,
  input  logic                     cfg_wr,
  input  logic [5:0]               cfg_addr,
  // Finger registers have no field above bit 9.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]              cfg_rdata,
  input  logic                     tb_aligned,
  input  logic [6:0]               tb_frame_cycle,
  input  logic [CHIP_W-1:0]        tb_wr_chip,
  output logic                     rd_valid,
  output logic [RING_ADDR_W-1:0]   rd_addr,
  input  logic [63:0]              rd_data,
  output logic                     pil_valid,
  output logic [4:0]               pil_stream,
  output logic [SECTOR_W-1:0]      pil_sector,
  output logic [HSLOT_W-1:0]       pil_hslot,
  output logic                     pil_first,
  output logic [PILOT_SUM_W-1:0]   pil_sum_i,
  output logic [PILOT_SUM_W-1:0]   pil_sum_q,
  output logic [PILOT_SUM_W-1:0]   pil_diff_i,
  output logic [PILOT_SUM_W-1:0]   pil_diff_q,
  output logic                     ds_valid,
  output logic [FINGER_W-1:0]      ds_finger,
  output logic [SECTOR_W-1:0]      ds_sector,
  output logic                     ds_mac,
  output logic [HSLOT_W-1:0]       ds_hslot,
  output logic [PERIOD_W-1:0]      ds_period,
  output logic [3:0]               ds_code,
  output logic [CODE_VALUE_W-1:0]  ds_i0,
  output logic [CODE_VALUE_W-1:0]  ds_q0,
  output logic [CODE_VALUE_W-1:0]  ds_i1,
  output logic [CODE_VALUE_W-1:0]  ds_q1
);

  assign scan_out = 4'd0;

  // TIME BASE INPUTS
  logic [6:0]        frame_cycle;
  logic [CHIP_W-1:0] wr_chip;
  logic              aligned;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
      wr_chip <= '0;
      aligned <= 1'b0;
    end else begin
      frame_cycle <= tb_frame_cycle;
      wr_chip <= tb_wr_chip;
      aligned <= tb_aligned;
    end
  end

  // REGISTER WRITES
  logic               cfg_wr_q;
  logic [5:0]         cfg_addr_q;
  logic [DELAY_W-1:0] cfg_wdata_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_wr_q <= cfg_wr;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[DELAY_W-1:0];
    end
  end

  // FINGERS
  logic                                   chip_tick;
  logic [FINGERS-1:0]                     slot_go;
  logic                                   slot_second;
  logic [FINGERS-1:0]                     rd_req;
  logic [FINGERS-1:0][10:0]               rd_word;
  logic [FINGERS-1:0]                     data_valid;
  logic                                   data_antenna;
  logic [63:0]                            data_word;
  logic [3:0]                             walsh_phase;
  logic [FINGERS-1:0]                     ds_ready;
  logic [FINGERS-1:0][4*CODE_VALUE_W-1:0] ds_values;
  logic [FINGERS-1:0][SECTOR_W-1:0]       ds_sector_f;
  logic [FINGERS-1:0]                     ds_mac_f;
  logic [FINGERS-1:0][HSLOT_W-1:0]        ds_hslot_f;
  logic [FINGERS-1:0][PERIOD_W-1:0]       ds_period_f;
  logic [FINGERS-1:0]                     ds_send;
  logic [FINGERS-1:0]                     pil_req;
  logic [FINGERS-1:0][2*PILOT_SUM_W-1:0]  pil_head;
  logic [FINGERS-1:0][SECTOR_W-1:0]       pil_sector_f;
  logic [FINGERS-1:0][HSLOT_W-1:0]        pil_hslot_f;
  logic [FINGERS-1:0]                     pil_first_f;
  logic [FINGERS-1:0]                     pil_done;
  logic                                   track_earlier;
  logic                                   track_later;
  logic [FINGERS-1:0][15:0]               reg_fctl;
  logic [FINGERS-1:0][15:0]               reg_fdelay;
  logic [FINGERS-1:0][15:0]               reg_fpn;
  logic [FINGERS-1:0][15:0]               reg_fstat;

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    finger u_finger (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .frame_cycle  (frame_cycle),
      .wr_chip      (wr_chip),
      .aligned      (aligned),
      .chip_tick    (chip_tick),
      .cfg_we       (cfg_wr_q & (cfg_addr_q[5:2] == FINGER_W'(f))),
      .cfg_reg      (cfg_addr_q[1:0]),
      .cfg_wdata    (cfg_wdata_q),
      .reg_fctl     (reg_fctl[f]),
      .reg_fdelay   (reg_fdelay[f]),
      .reg_fpn      (reg_fpn[f]),
      .reg_fstat    (reg_fstat[f]),
      .slot_go      (slot_go[f]),
      .slot_second  (slot_second),
      .rd_req       (rd_req[f]),
      .rd_word      (rd_word[f]),
      .data_valid   (data_valid[f]),
      .data_antenna (data_antenna),
      .data_word    (data_word),
      .walsh_phase  (walsh_phase),
      .ds_send      (ds_send[f]),
      .ds_ready     (ds_ready[f]),
      .ds_i0        (ds_values[f][0*CODE_VALUE_W +: CODE_VALUE_W]),
      .ds_q0        (ds_values[f][1*CODE_VALUE_W +: CODE_VALUE_W]),
      .ds_i1        (ds_values[f][2*CODE_VALUE_W +: CODE_VALUE_W]),
      .ds_q1        (ds_values[f][3*CODE_VALUE_W +: CODE_VALUE_W]),
      .ds_sector    (ds_sector_f[f]),
      .ds_mac       (ds_mac_f[f]),
      .ds_hslot     (ds_hslot_f[f]),
      .ds_period    (ds_period_f[f]),
      .pil_req      (pil_req[f]),
      .pil_done     (pil_done[f]),
      .track_earlier (track_earlier),
      .track_later  (track_later),
      .pil_head_i   (pil_head[f][0 +: PILOT_SUM_W]),
      .pil_head_q   (pil_head[f][PILOT_SUM_W +: PILOT_SUM_W]),
      .pil_sector   (pil_sector_f[f]),
      .pil_hslot    (pil_hslot_f[f]),
      .pil_first    (pil_first_f[f])
    );
  end

  // SCHEDULER
  rake_sched u_rake_sched (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .frame_cycle   (frame_cycle),
    .aligned       (aligned),
    .wr_chip       (wr_chip),
    .chip_tick     (chip_tick),
    .slot_go       (slot_go),
    .slot_second   (slot_second),
    .rd_req        (rd_req),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .data_valid    (data_valid),
    .data_antenna  (data_antenna),
    .data_word     (data_word),
    .walsh_phase   (walsh_phase),
    .ds_ready      (ds_ready),
    .ds_values     (ds_values),
    .ds_sector_in  (ds_sector_f),
    .ds_mac_in     (ds_mac_f),
    .ds_hslot_in   (ds_hslot_f),
    .ds_period_in  (ds_period_f),
    .ds_send       (ds_send),
    .ds_valid      (ds_valid),
    .ds_finger     (ds_finger),
    .ds_sector     (ds_sector),
    .ds_mac        (ds_mac),
    .ds_hslot      (ds_hslot),
    .ds_period     (ds_period),
    .ds_code       (ds_code),
    .ds_i0         (ds_i0),
    .ds_q0         (ds_q0),
    .ds_i1         (ds_i1),
    .ds_q1         (ds_q1),
    .pil_req       (pil_req),
    .pil_head      (pil_head),
    .pil_sector_in (pil_sector_f),
    .pil_hslot_in  (pil_hslot_f),
    .pil_first_in  (pil_first_f),
    .pil_done      (pil_done),
    .track_earlier (track_earlier),
    .track_later   (track_later),
    .pil_valid     (pil_valid),
    .pil_stream    (pil_stream),
    .pil_sector    (pil_sector),
    .pil_hslot     (pil_hslot),
    .pil_first     (pil_first),
    .pil_sum_i     (pil_sum_i),
    .pil_sum_q     (pil_sum_q),
    .pil_diff_i    (pil_diff_i),
    .pil_diff_q    (pil_diff_q)
  );

  // REGISTER READS
  // cfg_rdata shows the register that cfg_addr selected in the previous cycle.
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (cfg_addr[5:2] == FINGER_W'(f)) begin
        case (cfg_addr[1:0])
          2'd0: read_value = reg_fctl[f];
          2'd1: read_value = reg_fdelay[f];
          2'd2: read_value = reg_fpn[f];
          default: read_value = reg_fstat[f];
        endcase
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
