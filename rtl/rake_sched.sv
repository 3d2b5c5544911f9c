// Read slots, read return and the shared despread and pilot buses of the rake.
module rake_sched
  import fld_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [6:0]                                 frame_cycle,    // one cycle behind the port
  input  logic                                       aligned,
  input  logic [CHIP_W-1:0]                          wr_chip,
  output logic                                       chip_tick,

  output logic [FINGERS-1:0]                         slot_go,
  output logic                                       slot_second,
  input  logic [FINGERS-1:0]                         rd_req,
  input  logic [FINGERS-1:0][10:0]                   rd_word,
  output logic                                       rd_valid,
  output logic [RING_ADDR_W-1:0]                     rd_addr,
  input  logic [63:0]                                rd_data,
  output logic [FINGERS-1:0]                         data_valid,
  output logic                                       data_antenna,
  output logic [63:0]                                data_word,

  output logic [3:0]                                 walsh_phase,
  input  logic [FINGERS-1:0]                         ds_ready,
  input  logic [FINGERS-1:0][4*CODE_VALUE_W-1:0]     ds_values,
  input  logic [FINGERS-1:0][SECTOR_W-1:0]           ds_sector_in,
  input  logic [FINGERS-1:0]                         ds_mac_in,
  input  logic [FINGERS-1:0][HSLOT_W-1:0]            ds_hslot_in,
  input  logic [FINGERS-1:0][PERIOD_W-1:0]           ds_period_in,
  output logic [FINGERS-1:0]                         ds_send,
  output logic                                       ds_valid,
  output logic [FINGER_W-1:0]                        ds_finger,
  output logic [SECTOR_W-1:0]                        ds_sector,
  output logic                                       ds_mac,
  output logic [HSLOT_W-1:0]                         ds_hslot,
  output logic [PERIOD_W-1:0]                        ds_period,
  output logic [3:0]                                 ds_code,
  output logic [CODE_VALUE_W-1:0]                    ds_i0,
  output logic [CODE_VALUE_W-1:0]                    ds_q0,
  output logic [CODE_VALUE_W-1:0]                    ds_i1,
  output logic [CODE_VALUE_W-1:0]                    ds_q1,

  input  logic [FINGERS-1:0]                         pil_req,
  input  logic [FINGERS-1:0][2*PILOT_SUM_W-1:0]      pil_head,       // {Q, I} of sum n mod 8
  input  logic [FINGERS-1:0][SECTOR_W-1:0]           pil_sector_in,
  input  logic [FINGERS-1:0][HSLOT_W-1:0]            pil_hslot_in,
  input  logic [FINGERS-1:0]                         pil_first_in,
  output logic [FINGERS-1:0]                         pil_done,
  output logic                                       track_earlier,
  output logic                                       track_later,
  output logic                                       pil_valid,
  output logic [4:0]                                 pil_stream,
  output logic [SECTOR_W-1:0]                        pil_sector,
  output logic [HSLOT_W-1:0]                         pil_hslot,
  output logic                                       pil_first,
  output logic [PILOT_SUM_W-1:0]                     pil_sum_i,
  output logic [PILOT_SUM_W-1:0]                     pil_sum_q,
  output logic [PILOT_SUM_W-1:0]                     pil_diff_i,
  output logic [PILOT_SUM_W-1:0]                     pil_diff_q
);

  // Round-robin choice: the first requester after the previous winner.
  function automatic logic [FINGER_W-1:0] next_winner(input logic [FINGERS-1:0] request,
                                                      input logic [FINGER_W-1:0] previous);
    logic found;
    next_winner = previous;
    found = 1'b0;
    for (int f = 0; f < FINGERS; f++) begin
      if (!found && request[f] && (FINGER_W'(f) > previous)) begin
        next_winner = FINGER_W'(f);
        found = 1'b1;
      end
    end
    for (int f = 0; f < FINGERS; f++) begin
      if (!found && request[f]) begin
        next_winner = FINGER_W'(f);
        found = 1'b1;
      end
    end
  endfunction

  // CHIP TICK
  logic [CHIP_W-1:0] last_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip <= '0;
    end else begin
      last_chip <= wr_chip;
    end
  end

  assign chip_tick = (wr_chip != last_chip);

  // READ SLOTS
  // Finger f reads antenna 0 then 1 at port frame cycles RD_SLOT_FIRST + 2f (first slot)
  // and RD_SLOT_FIRST + 2 FINGERS + 2f (second slot). The decode runs two cycles ahead: one
  // for the registered frame cycle and one for the rd_valid register.
  localparam int DECIDE_FIRST = RD_SLOT_FIRST - 2;

  logic [6:0] next_cycle;
  logic [6:0] slot_offset;

  assign next_cycle = (frame_cycle == 7'(FRAME_CYCLES - 1)) ? 7'd0 : frame_cycle + 7'd1;
  assign slot_offset = next_cycle - 7'(DECIDE_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_go <= '0;
      slot_second <= 1'b0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        slot_go[f] <= (slot_offset == 7'(2 * f)) | (slot_offset == 7'(2 * FINGERS + 2 * f));
      end
      slot_second <= (slot_offset >= 7'(2 * FINGERS));
    end
  end

  logic [10:0]         word_select;
  logic [FINGER_W-1:0] finger_select;
  logic                any_request;

  always_comb begin
    word_select = '0;
    finger_select = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (rd_req[f]) begin
        word_select = word_select | rd_word[f];
        finger_select = finger_select | FINGER_W'(f);
      end
    end
  end

  assign any_request = |rd_req;

  // The antenna-1 read follows its antenna-0 read in the next cycle with the same word.
  logic second_antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
      second_antenna <= 1'b0;
    end else begin
      second_antenna <= any_request;
      if (any_request) begin
        rd_valid <= 1'b1;
        rd_addr <= {word_select, 1'b0};
      end else if (second_antenna) begin
        rd_valid <= 1'b1;
        rd_addr[0] <= 1'b1;
      end else begin
        rd_valid <= 1'b0;
      end
    end
  end

  // READ RETURN
  // rd_data carries a word three cycles after rd_valid and is registered here, so the tag
  // of a read travels four stages behind rd_valid.
  localparam int RETURN_STAGES = 4;

  logic [RETURN_STAGES-1:0] tag_valid;
  logic [FINGER_W-1:0]      tag_finger [RETURN_STAGES];
  logic [RETURN_STAGES-1:0] tag_antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_antenna <= '0;
      for (int i = 0; i < RETURN_STAGES; i++) begin
        tag_finger[i] <= '0;
      end
    end else begin
      tag_valid[0] <= aligned & (any_request | second_antenna);
      tag_antenna[0] <= ~any_request;
      if (any_request) begin
        tag_finger[0] <= finger_select;
      end
      for (int i = 1; i < RETURN_STAGES; i++) begin
        tag_valid[i] <= aligned & tag_valid[i - 1];
        tag_antenna[i] <= tag_antenna[i - 1];
        tag_finger[i] <= tag_finger[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_antenna <= 1'b0;
      data_word <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        data_valid[f] <= aligned & tag_valid[RETURN_STAGES - 1]
                       & (tag_finger[RETURN_STAGES - 1] == FINGER_W'(f));
      end
      data_antenna <= tag_antenna[RETURN_STAGES - 1];
      data_word <= rd_data;
    end
  end

  // DESPREAD BUS
  // Every finger's code ring turns with walsh_phase, so a finished block streams out in the
  // 16 cycles from phase 0. One finger owns each 16-cycle window.
  logic                window;
  logic [1:0]          turn;
  logic [1:0]          pace;
  logic [FINGER_W-1:0] window_finger;
  logic [FINGERS-1:0]  ds_request;

  assign ds_request = ds_ready & ~ds_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walsh_phase <= '0;
      window <= 1'b0;
      turn <= '0;
      pace <= '0;
      window_finger <= FINGER_W'(FINGERS - 1);
    end else begin
      walsh_phase <= walsh_phase + 4'd1;
      pace <= (pace == 2'd2) ? 2'd0 : pace + 2'd1;
      if (!aligned) begin
        window <= 1'b0;
        turn <= '0;
      end else if (walsh_phase == 4'd15) begin
        if (window && (turn != 2'd2)) begin
          turn <= turn + 2'd1;
        end else begin
          turn <= '0;
          pace <= '0;
          window <= |ds_request;
          if (|ds_request) begin
            window_finger <= next_winner(ds_request, window_finger);
          end
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      ds_send[f] = window & (turn == 2'd2) & (window_finger == FINGER_W'(f));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_finger <= '0;
      ds_sector <= '0;
      ds_mac <= 1'b0;
      ds_hslot <= '0;
      ds_period <= '0;
      ds_code <= '0;
      {ds_q1, ds_i1, ds_q0, ds_i0} <= '0;
    end else begin
      ds_valid <= window & aligned & (pace == 2'd0);
      if (window) begin
        ds_finger <= window_finger;
        ds_code <= walsh_phase;
        for (int f = 0; f < FINGERS; f++) begin
          if (window_finger == FINGER_W'(f)) begin
            ds_sector <= ds_sector_in[f];
            ds_mac <= ds_mac_in[f];
            ds_hslot <= ds_hslot_in[f];
            ds_period <= ds_period_in[f];
            {ds_q1, ds_i1, ds_q0, ds_i0} <= ds_values[f];
          end
        end
      end
    end
  end

  // PILOT REPORTS AND TRACKING
  // One finger at a time, over two turns of its sum ring from sum 0: the antenna-0 report
  // in the first turn, the antenna-1 report in the second, and Re then Im of PE and PL into
  // the shared tracker. The sums stay until the finger's next pilot, so waiting is free.
  logic                   report_busy;
  logic [6:0]             report_count;
  logic [FINGER_W-1:0]    report_finger;
  logic [2*PILOT_SUM_W-1:0] head;
  logic [PILOT_SUM_W-1:0] track_value;
  logic                   track_add_early;
  logic                   track_add_late;
  logic                   track_done;

  always_comb begin
    head = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (report_finger == FINGER_W'(f)) begin
        head = pil_head[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_busy <= 1'b0;
      report_count <= '0;
      report_finger <= FINGER_W'(FINGERS - 1);
    end else if (!aligned) begin
      report_busy <= 1'b0;
    end else if (!report_busy) begin
      if ((|pil_req) && (frame_cycle[2:0] == 3'd7)) begin
        report_busy <= 1'b1;
        report_count <= '0;
        report_finger <= next_winner(pil_req, report_finger);
      end
    end else begin
      if (report_count != 7'd127) begin
        report_count <= report_count + 7'd1;
      end
      if (report_count == 7'd75) begin
        report_busy <= 1'b0;
      end
    end
  end

  logic second_turn;
  logic tracking_turn;

  assign second_turn = report_count[3];
  assign tracking_turn = report_busy & (report_count < 7'd16) & report_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_value <= '0;
      track_add_early <= 1'b0;
      track_add_late <= 1'b0;
    end else begin
      track_value <= second_turn ? head[2*PILOT_SUM_W-1:PILOT_SUM_W] : head[PILOT_SUM_W-1:0];
      track_add_early <= tracking_turn & ~report_count[1];
      track_add_late <= tracking_turn & report_count[1];
    end
  end

  time_track u_time_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (report_busy & (report_count == 7'd0)),
    .add_early (track_add_early),
    .add_late  (track_add_late),
    .decide    (report_busy & (report_count == 7'd17)),
    .value     (signed'(track_value)),
    .done      (track_done),
    .earlier   (track_earlier),
    .later     (track_later)
  );

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      pil_done[f] = report_busy & track_done & (report_finger == FINGER_W'(f));
    end
  end

  // Report of antenna a: P is sum a, Dp is sum 2 + a.
  logic take_sum;
  logic take_diff;

  assign take_sum = report_busy & ((report_count == 7'd0) | (report_count == 7'd41));
  assign take_diff = report_busy & ((report_count == 7'd2) | (report_count == 7'd43));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pil_valid <= 1'b0;
      pil_stream <= '0;
      pil_sector <= '0;
      pil_hslot <= '0;
      pil_first <= 1'b0;
      {pil_sum_q, pil_sum_i} <= '0;
      {pil_diff_q, pil_diff_i} <= '0;
    end else begin
      pil_valid <= take_diff & aligned;
      if (take_sum) begin
        {pil_sum_q, pil_sum_i} <= head;
      end
      if (take_diff) begin
        {pil_diff_q, pil_diff_i} <= head;
        pil_stream <= {report_finger, report_count >= 7'd40};
        for (int f = 0; f < FINGERS; f++) begin
          if (report_finger == FINGER_W'(f)) begin
            pil_sector <= pil_sector_in[f];
            pil_hslot <= pil_hslot_in[f];
            pil_first <= pil_first_in[f];
          end
        end
      end
    end
  end

endmodule
