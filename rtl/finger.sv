// One rake finger: settings, start events, read and processing order, and its datapath.
module finger
  import fld_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [6:0]                     frame_cycle,
  input  logic [CHIP_W-1:0]              wr_chip,
  input  logic                           aligned,
  input  logic                           chip_tick,        // wr_chip has just changed

  input  logic                           cfg_we,
  input  logic [1:0]                     cfg_reg,
  input  logic [DELAY_W-1:0]             cfg_wdata,
  output logic [15:0]                    reg_fctl,
  output logic [15:0]                    reg_fdelay,
  output logic [15:0]                    reg_fpn,
  output logic [15:0]                    reg_fstat,

  input  logic                           slot_go,          // antenna-0 cycle of a read slot
  input  logic                           slot_second,
  output logic                           rd_req,
  output logic [10:0]                    rd_word,
  input  logic                           data_valid,
  input  logic                           data_antenna,
  input  logic [63:0]                    data_word,

  input  logic [3:0]                     walsh_phase,
  input  logic                           ds_send,
  output logic                           ds_ready,
  output logic signed [CODE_VALUE_W-1:0] ds_i0,
  output logic signed [CODE_VALUE_W-1:0] ds_q0,
  output logic signed [CODE_VALUE_W-1:0] ds_i1,
  output logic signed [CODE_VALUE_W-1:0] ds_q1,
  output logic [SECTOR_W-1:0]            ds_sector,
  output logic                           ds_mac,
  output logic [HSLOT_W-1:0]             ds_hslot,
  output logic [PERIOD_W-1:0]            ds_period,

  output logic                           pil_req,          // pilot sums wait for the bus
  input  logic                           pil_done,
  input  logic                           track_earlier,
  input  logic                           track_later,
  output logic signed [PILOT_SUM_W-1:0]  pil_head_i,       // sum n mod 8 in frame cycle n
  output logic signed [PILOT_SUM_W-1:0]  pil_head_q,
  output logic [SECTOR_W-1:0]            pil_sector,
  output logic [HSLOT_W-1:0]             pil_hslot,
  output logic                           pil_first
);

  // T(k) = 1024k + EVENT_BASE + floor((D + 2) / 4), since floor((D - 2) / 4) is one less.
  localparam int EVENT_BASE = PILOT_LAST + START_MARGIN;
  localparam logic [10:0] EVENT_TO_BASE = 11'(EVENT_BASE + 1);          // wr_chip to chip 0
  localparam logic [10:0] EVENT_TO_PILOT = 11'(EVENT_BASE + 1 - PILOT_FIRST);
  localparam logic [10:0] RUN3_OFFSET = 11'(MAC1_FIRST);
  localparam logic [8:0]  PILOT_JUMPS = 9'(PILOT_FIRST / 64);          // 464 = 16 + 7 x 64

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PILOT = 2'd1;
  localparam logic [1:0] RUN2 = 2'd2;
  localparam logic [1:0] RUN3 = 2'd3;

  function automatic logic [9:0] event_position(input logic [DELAY_W-1:0] delay);
    event_position = 10'(EVENT_BASE) + 10'((11'(delay) + 11'd2) >> 2);
  endfunction

  // SETTINGS
  // Shadow registers take the writes. An FCTL write copies all of them into the pending
  // set, which waits for its start event.
  logic                   shadow_enable;
  logic                   shadow_track;
  logic [SECTOR_W-1:0]    shadow_sector;
  logic [DELAY_W-1:0]     shadow_delay;
  logic [PN_OFFSET_W-1:0] shadow_offset;

  logic                   pending_valid;
  logic                   pending_enable;
  logic                   pending_track;
  logic [SECTOR_W-1:0]    pending_sector;
  logic [DELAY_W-1:0]     pending_delay;
  logic [PN_OFFSET_W-1:0] pending_offset;
  logic [3:0]             pending_age; // wr_chip changes since the write, up to 8

  logic                   active_enable;
  logic                   active_track;
  logic [SECTOR_W-1:0]    active_sector;
  logic [PN_OFFSET_W-1:0] active_offset;
  logic [DELAY_W-1:0]     active_delay; // moved by tracking

  logic take_commit;
  logic write_fctl;
  logic age_step;

  assign write_fctl = cfg_we & (cfg_reg == 2'd0);
  assign age_step = chip_tick & pending_valid & (pending_age != 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= 1'b0;
      shadow_track <= 1'b0;
      shadow_sector <= '0;
      shadow_delay <= '0;
      shadow_offset <= '0;
    end else if (cfg_we) begin
      case (cfg_reg)
        2'd0: {shadow_sector, shadow_track, shadow_enable} <= cfg_wdata[4:0];
        2'd1: shadow_delay <= cfg_wdata[DELAY_W-1:0];
        2'd2: shadow_offset <= cfg_wdata[PN_OFFSET_W-1:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_enable <= 1'b0;
      pending_track <= 1'b0;
      pending_sector <= '0;
      pending_delay <= '0;
      pending_offset <= '0;
      pending_age <= '0;
    end else if (write_fctl) begin
      pending_valid <= 1'b1;
      {pending_sector, pending_track, pending_enable} <= cfg_wdata[4:0];
      pending_delay <= shadow_delay;
      pending_offset <= shadow_offset;
      pending_age <= '0;
    end else begin
      if (take_commit) begin
        pending_valid <= 1'b0;
      end
      if (age_step) begin
        pending_age <= pending_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
      active_track <= 1'b0;
      active_sector <= '0;
      active_offset <= '0;
    end else if (take_commit) begin
      active_enable <= pending_enable;
      active_track <= pending_track;
      active_sector <= pending_sector;
      active_offset <= pending_offset;
    end
  end

  // START EVENTS
  // Matches are taken when wr_chip changes (frame cycle 0) and decided one cycle later.
  logic [9:0] active_position;
  logic [9:0] pending_position;
  logic       active_match;
  logic       pending_match;
  logic       decide;
  logic       pending_ready;
  logic       few_left;
  logic       start_active;
  logic       start;
  logic [1:0] event_phase;

  logic [1:0] rd_run;
  logic [8:0] rd_left;
  logic       next_pending;
  logic [1:0] due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_position <= 10'(EVENT_BASE);
      pending_position <= 10'(EVENT_BASE);
      active_match <= 1'b0;
      pending_match <= 1'b0;
    end else begin
      active_position <= event_position(active_delay);
      pending_position <= event_position(pending_delay);
      active_match <= chip_tick & (wr_chip[9:0] == active_position);
      pending_match <= chip_tick & (wr_chip[9:0] == pending_position);
    end
  end

  assign decide = aligned & (frame_cycle == 7'd1);
  assign pending_ready = pending_valid & (pending_age == 4'd8);
  assign few_left = (rd_run == IDLE) | ((rd_run == RUN3) & (rd_left == 9'd1) & ~next_pending);
  assign take_commit = decide & pending_ready & pending_match & few_left;
  assign start_active = decide & ~pending_ready & active_match & active_enable & few_left;
  assign start = start_active | (take_commit & pending_enable);
  assign event_phase = (take_commit ? pending_delay[1:0] : active_delay[1:0]) + 2'd2;

  // HALF SLOT
  logic [HSLOT_W-1:0]  start_number;
  logic [10:0]         start_base; // ring chip of chip 0
  logic [1:0]          start_phase;
  logic [SECTOR_W-1:0] start_sector;
  logic                start_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_number <= '0;
      start_base <= '0;
      start_phase <= '0;
      start_sector <= '0;
      start_first <= 1'b0;
    end else if (start) begin
      start_number <= wr_chip[14:10];
      start_base <= wr_chip[10:0] - EVENT_TO_BASE;
      start_phase <= event_phase;
      start_sector <= take_commit ? pending_sector : active_sector;
      start_first <= take_commit;
    end
  end

  // READ ORDER
  // Runs: pilot (97 words), chips 0 to 463 and chips 560 to 1023 (465 words each). The
  // schedule credits one word a frame and one more in the first frame of each run. A start
  // event that finds one word left makes that word due as well.
  logic rd_take;
  logic rd_last;
  logic run_start;

  assign rd_req = slot_go & aligned & (rd_run != IDLE) & (~slot_second | (due != 2'd0));
  assign rd_take = rd_req;
  assign rd_last = (rd_left == 9'd1);
  assign run_start = ((rd_run == RUN2) | (rd_run == RUN3)) & (rd_left == 9'(RUN_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_run <= IDLE;
      rd_left <= '0;
      rd_word <= '0;
      next_pending <= 1'b0;
      due <= '0;
    end else if (!aligned) begin
      rd_run <= IDLE;
      rd_left <= '0;
      next_pending <= 1'b0;
      due <= '0;
    end else if (start) begin
      due <= 2'd2 + {1'b0, rd_run != IDLE};
      if (rd_run == IDLE) begin
        rd_run <= PILOT;
        rd_left <= 9'(PILOT_WORDS);
        rd_word <= wr_chip[10:0] - EVENT_TO_PILOT;
      end else begin
        next_pending <= 1'b1;
      end
    end else if (decide) begin
      if (rd_run != IDLE) begin
        due <= due + 2'd1 + {1'b0, run_start};
      end
    end else if (rd_take) begin
      due <= due - {1'b0, due != 2'd0};
      rd_word <= rd_word + 11'd1;
      rd_left <= rd_left - 9'd1;
      if (rd_last) begin
        case (rd_run)
          PILOT: begin
            rd_run <= RUN2;
            rd_left <= 9'(RUN_WORDS);
            rd_word <= start_base;
          end
          RUN2: begin
            rd_run <= RUN3;
            rd_left <= 9'(RUN_WORDS);
            rd_word <= start_base + RUN3_OFFSET;
          end
          default: begin
            if (next_pending) begin
              rd_run <= PILOT;
              rd_left <= 9'(PILOT_WORDS);
              rd_word <= start_base + 11'(PILOT_FIRST);
              next_pending <= 1'b0;
            end else begin
              rd_run <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // PROCESSING ORDER
  // Returned words follow the read order. Word 0 of a run is only stored; every later word
  // completes one chip.
  logic [1:0]          return_run; // PILOT, RUN2 or RUN3
  logic [8:0]          return_index;
  logic [HSLOT_W-1:0]  return_number;
  logic [1:0]          return_phase;
  logic [SECTOR_W-1:0] return_sector;
  logic                return_first;

  logic is_chip;
  logic pilot_start;
  logic run2_start;
  logic run3_start;
  logic pilot_chip;
  logic pilot_last;
  logic data_chip;
  logic run_done;
  logic pair_end;

  assign is_chip = (return_index != '0);
  assign pilot_start = (return_run == PILOT) & ~is_chip;
  assign run2_start = (return_run == RUN2) & ~is_chip;
  assign run3_start = (return_run == RUN3) & ~is_chip;
  assign pilot_chip = (return_run == PILOT) & is_chip;
  assign pilot_last = (return_run == PILOT) & (return_index == 9'(PILOT_WORDS - 1));
  assign data_chip = (return_run != PILOT) & is_chip;
  assign run_done = (return_run == PILOT) ? pilot_last : (return_index == 9'(RUN_WORDS - 1));
  assign pair_end = data_valid & data_antenna;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_run <= PILOT;
      return_index <= '0;
      return_number <= '0;
      return_phase <= '0;
      return_sector <= '0;
      return_first <= 1'b0;
    end else if (!aligned) begin
      return_run <= PILOT;
      return_index <= '0;
    end else begin
      if (data_valid && !data_antenna && pilot_start) begin
        return_number <= start_number;
        return_phase <= start_phase;
        return_sector <= start_sector;
        return_first <= start_first;
      end
      if (pair_end) begin
        if (run_done) begin
          return_index <= '0;
          return_run <= (return_run == RUN3) ? PILOT : return_run + 2'd1;
        end else begin
          return_index <= return_index + 9'd1;
        end
      end
    end
  end

  // SHORT CODES
  // The seek register prepares chip 464 of the pending commit's first start while the finger
  // runs, then chip 0 of the running half slot for the second run. The next-start copy in
  // pn_gen holds chip 464 of the next start event of the settings in use, and a start
  // without a commit takes it from there, so a late FCTL write never leaves that start
  // without its code.
  localparam logic [1:0] SEEK_PENDING = 2'd0;
  localparam logic [1:0] SEEK_HOLD = 2'd1;
  localparam logic [1:0] SEEK_RUN2 = 2'd2;

  logic [1:0] seek_mode;
  logic [8:0] seek_jumps;
  logic       seek_pilot;
  logic       seek_done;
  logic       code_i;
  logic       code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_mode <= SEEK_PENDING;
    end else if (!aligned) begin
      seek_mode <= SEEK_PENDING;
    end else if (start) begin
      seek_mode <= SEEK_HOLD;
    end else if (pair_end && pilot_start) begin
      seek_mode <= SEEK_RUN2;
    end else if (pair_end && run2_start) begin
      seek_mode <= SEEK_PENDING;
    end
  end

  // The pending set starts at its first event at least eight chip changes after the write.
  // In the cycle in which wr_chip changes, pending_age has not yet counted that change, so
  // the lead takes it off here. The half slot and the seek target are registered in turn.
  logic [3:0]         pending_lead;
  logic [10:0]        ready_from; // wr_chip[9:0] plus the lead, may pass 1023
  logic [HSLOT_W-1:0] next_number;

  assign pending_lead = 4'd8 - pending_age - {3'd0, age_step};
  assign ready_from = {1'b0, wr_chip[9:0]} + {7'd0, pending_lead};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
      seek_jumps <= '0;
      seek_pilot <= 1'b0;
    end else begin
      next_number <= wr_chip[14:10] + {4'd0, ready_from > {1'b0, pending_position}};
      if (seek_mode == SEEK_RUN2) begin
        seek_jumps <= {return_number, 4'd0} - active_offset;
        seek_pilot <= 1'b0;
      end else begin
        seek_jumps <= {next_number, 4'd0} - pending_offset + PILOT_JUMPS;
        seek_pilot <= 1'b1;
      end
    end
  end

  // Each start event of the settings in use, taken or not, moves the next-start copy on one
  // half slot, and a commit sets it one half slot past the commit's start. When the new target
  // 16(n + 1) + 7 - o, modulo 512, is below 16, jumps from half slot n would pass position
  // 32767 without its inserted zero, so the copy seeks that target afresh, as it does for
  // half slot 0 while the chip is not aligned.
  logic [HSLOT_W-1:0] following_number;
  logic [8:0]         following_active;
  logic [8:0]         following_pending;
  logic [8:0]         following_jumps;
  logic               next_move;
  logic               next_restart;

  assign following_number = aligned ? wr_chip[14:10] + 5'd1 : 5'd0;
  assign following_active = {following_number, 4'd0} + PILOT_JUMPS - active_offset;
  assign following_pending = {following_number, 4'd0} + PILOT_JUMPS - pending_offset;
  assign following_jumps = take_commit ? following_pending : following_active;
  assign next_move = decide & (active_match | take_commit);
  assign next_restart = ~aligned | (next_move & (following_jumps < 9'd16));

  // CHIP PASS
  // After both words of a chip are in, eight steps despread one value each. In a pilot chip
  // step n serves the sum that reaches the ring head in the next cycle, so the kind of value
  // follows the frame cycle. A data chip uses its first two steps for the on-time values of
  // the two antennas. The code steps after the pass.
  logic       pass_active;
  logic [2:0] pass_step;
  logic       pass_pilot;
  logic       pass_first;
  logic       pass_second_half;
  logic       pass_last;
  logic       pass_data;
  logic       pass_half_slot_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_step <= '0;
      pass_pilot <= 1'b0;
      pass_first <= 1'b0;
      pass_second_half <= 1'b0;
      pass_last <= 1'b0;
      pass_data <= 1'b0;
      pass_half_slot_first <= 1'b0;
    end else if (!aligned) begin
      pass_active <= 1'b0;
    end else if (pair_end && is_chip) begin
      pass_active <= 1'b1;
      pass_step <= '0;
      pass_pilot <= pilot_chip;
      pass_first <= (return_index == 9'd1);
      pass_second_half <= (return_index > 9'(512 - PILOT_FIRST));
      pass_last <= pilot_last;
      pass_data <= data_chip;
      pass_half_slot_first <= (return_run == RUN2) & (return_index == 9'd1);
    end else if (pass_active) begin
      pass_step <= pass_step + 3'd1;
      if (pass_step == 3'd7) begin
        pass_active <= 1'b0;
      end
    end
  end

  logic       pass_end;
  logic [1:0] next_kind; // kind of the sum at the ring head next cycle
  logic [1:0] sample_kind;

  assign pass_end = pass_active & (pass_step == 3'd7);
  assign next_kind = 2'((frame_cycle[2:0] + 3'd1) >> 1);

  always_comb begin
    if (pass_data) begin
      sample_kind = 2'd1;
    end else begin
      case (next_kind)
        2'd2: sample_kind = 2'd0;
        2'd3: sample_kind = 2'd2;
        default: sample_kind = 2'd1;
      endcase
    end
  end

  pn_gen u_pn_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .step           (pass_end),
    .load_seek      (pair_end & (pilot_start | run2_start)),
    .load_saved     (pair_end & run3_start),
    .save           (pass_end & pass_last),
    .seek_hold      ((seek_mode == SEEK_HOLD) | ((seek_mode == SEEK_PENDING) & ~pending_valid)),
    .seek_jumps     (seek_jumps),
    .seek_pilot     (seek_pilot),
    .seek_from_next (start_active),
    .next_restart   (next_restart),
    .next_jumps     (following_jumps),
    .next_from_seek (take_commit),
    .next_advance   (decide & active_match & ~take_commit),
    .code_i         (code_i),
    .code_q         (code_q),
    .seek_done      (seek_done)
  );

  seek_in_time: assert property (@(posedge clk)
                                 !(pair_end && (pilot_start || run2_start) && !seek_done));

  // DESPREAD
  logic signed [DESPREAD_W-1:0] term_i;
  logic signed [DESPREAD_W-1:0] term_q;
  logic                         negate_i;
  logic                         negate_q;

  despread u_despread (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (data_valid),
    .word_in    (data_word),
    .word_phase (pilot_start ? start_phase : return_phase),
    .on_late    (return_phase[1]),
    .kind       (sample_kind),
    .code_i     (code_i),
    .code_q     (code_q),
    .term_i     (term_i),
    .term_q     (term_q),
    .negate_i   (negate_i),
    .negate_q   (negate_q)
  );

  logic       term_valid;
  logic [2:0] term_step;
  logic       term_pilot;
  logic       term_first;
  logic       term_flip; // Dp takes the second half negated
  logic       term_last;
  logic       term_data;
  logic       term_half_slot_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_step <= '0;
      term_pilot <= 1'b0;
      term_first <= 1'b0;
      term_flip <= 1'b0;
      term_last <= 1'b0;
      term_data <= 1'b0;
      term_half_slot_first <= 1'b0;
    end else begin
      term_valid <= pass_active & aligned;
      term_step <= pass_step;
      term_pilot <= pass_pilot;
      term_first <= pass_first;
      term_flip <= pass_second_half & (next_kind == 2'd1);
      term_last <= pass_last;
      term_data <= pass_data;
      term_half_slot_first <= pass_half_slot_first;
    end
  end

  // PILOT SUMS
  pilot_acc u_pilot_acc (
    .clk      (clk),
    .rst_n    (rst_n),
    .add      (term_valid & term_pilot),
    .first    (term_first),
    .term_i   (term_i),
    .term_q   (term_q),
    .negate_i (negate_i ^ term_flip),
    .negate_q (negate_q ^ term_flip),
    .head_i   (pil_head_i),
    .head_q   (pil_head_q)
  );

  // The sums stay until the next pilot, so they wait for the shared report and tracking
  // sequence in place.
  logic pilot_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_pending <= 1'b0;
    end else if (!aligned) begin
      pilot_pending <= 1'b0;
    end else if (term_valid && term_pilot && term_last && (term_step == 3'd7)) begin
      pilot_pending <= 1'b1;
    end else if (pil_done) begin
      pilot_pending <= 1'b0;
    end
  end

  assign pil_req = pilot_pending;
  assign pil_sector = return_sector;
  assign pil_hslot = return_number;
  assign pil_first = return_first;

  // DELAY IN USE
  // A step from the pilot of this half slot holds from the next start event, which the
  // reads of this half slot never see because they keep the delay of their own start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '0;
    end else if (take_commit) begin
      active_delay <= pending_delay;
    end else if (pil_done && active_track) begin
      if (track_earlier) begin
        if (active_delay != '0) begin
          active_delay <= active_delay - DELAY_W'(1);
        end
      end else if (track_later) begin
        if (active_delay != {DELAY_W{1'b1}}) begin
          active_delay <= active_delay + DELAY_W'(1);
        end
      end
    end
  end

  // WALSH TRANSFORM
  logic signed [DESPREAD_W-1:0] held_on_i;
  logic signed [DESPREAD_W-1:0] held_on_q;
  logic                         data_antenna_0;
  logic                         data_antenna_1;

  assign data_antenna_0 = term_valid & term_data & (term_step == 3'd0);
  assign data_antenna_1 = term_valid & term_data & (term_step == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_on_i <= '0;
      held_on_q <= '0;
    end else if (data_antenna_0) begin
      held_on_i <= term_i;
      held_on_q <= term_q;
    end
  end

  walsh16 u_walsh16 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (~aligned),
    .push       (data_antenna_1),
    .push_first (term_half_slot_first),
    .y0_i       (held_on_i),
    .y0_q       (held_on_q),
    .y1_i       (term_i),
    .y1_q       (term_q),
    .negate_i   (negate_i),
    .negate_q   (negate_q),
    .hslot_in   (return_number),
    .sector_in  (return_sector),
    .phase      (walsh_phase),
    .send       (ds_send),
    .ready      (ds_ready),
    .code_i0    (ds_i0),
    .code_q0    (ds_q0),
    .code_i1    (ds_i1),
    .code_q1    (ds_q1),
    .hslot      (ds_hslot),
    .sector     (ds_sector),
    .mac        (ds_mac),
    .period     (ds_period)
  );

  // REGISTER VIEW
  logic running;

  assign running = (rd_run != IDLE);
  assign reg_fctl = {11'd0, shadow_sector, shadow_track, shadow_enable};
  assign reg_fdelay = {6'd0, shadow_delay};
  assign reg_fpn = {7'd0, shadow_offset};
  assign reg_fstat = {running, 5'd0, active_delay};

endmodule
