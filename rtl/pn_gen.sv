// I and Q short-code generator of one finger, with a seek register and a next-start copy.
module pn_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,                   // advance one chip
  input  logic       load_seek,              // current state from the seek register
  input  logic       load_saved,             // current state from the pilot-end copy
  input  logic       save,                   // keep the stepped state as pilot-end copy
  input  logic       seek_hold,
  input  logic [8:0] seek_jumps,             // 64-chip steps from the seek origin
  input  logic       seek_pilot,             // origin at position 16 instead of 0
  input  logic       seek_from_next,         // seek register from the next-start copy
  input  logic       next_restart,           // next-start copy from position 16
  input  logic [8:0] next_jumps,             // 64-chip steps of a restart
  input  logic       next_from_seek,         // copy of the seek register, one half slot on
  input  logic       next_advance,           // next-start copy one half slot on
  output logic       code_i,
  output logic       code_q,
  output logic       seek_done
);

  // SEQUENCES
  // State bit j holds x(n - j). A tap mask has bit d - 1 set for each delay d of the recurrence.
  localparam logic [14:0] TAPS_I = (15'd1 << 1) | (15'd1 << 5) | (15'd1 << 6) | (15'd1 << 7)
                                 | (15'd1 << 9) | (15'd1 << 14);
  localparam logic [14:0] TAPS_Q = (15'd1 << 2) | (15'd1 << 3) | (15'd1 << 4) | (15'd1 << 8)
                                 | (15'd1 << 9) | (15'd1 << 10) | (15'd1 << 11) | (15'd1 << 14);

  // Window (1, 0, ..., 0) gives x(0) = 1 for both codes. The state one chip before it is
  // position 32766, after which the inserted zero is played.
  localparam logic [14:0] START = 15'h0001;
  localparam logic [14:0] BEFORE_ZERO = 15'h4000;

  function automatic logic [14:0] advance(input logic [14:0] state, input logic [14:0] taps);
    advance = {state[13:0], ^(state & taps)};
  endfunction

  // Row i of the 64-step matrix selects the state bits that XOR into new bit i.
  function automatic logic [224:0] jump_matrix(input logic [14:0] taps);
    logic [14:0] column;
    jump_matrix = '0;
    for (int j = 0; j < 15; j++) begin
      column = 15'd1 << j;
      for (int n = 0; n < 64; n++) begin
        column = advance(column, taps);
      end
      for (int i = 0; i < 15; i++) begin
        jump_matrix[15 * i + j] = column[i];
      end
    end
  endfunction

  localparam logic [224:0] JUMP_I = jump_matrix(TAPS_I);
  localparam logic [224:0] JUMP_Q = jump_matrix(TAPS_Q);

  function automatic logic [14:0] advance_by(input logic [14:0] state,
                                             input logic [14:0] taps,
                                             input int chips);
    advance_by = state;
    for (int n = 0; n < chips; n++) begin
      advance_by = advance(advance_by, taps);
    end
  endfunction

  localparam logic [14:0] START16_I = advance_by(START, TAPS_I, 16);
  localparam logic [14:0] START16_Q = advance_by(START, TAPS_Q, 16);
  localparam logic [8:0]  HALF_SLOT_JUMPS = 9'd16;

  function automatic logic [14:0] jump(input logic [14:0] state, input logic [224:0] matrix);
    for (int i = 0; i < 15; i++) begin
      jump[i] = ^(matrix[15 * i +: 15] & state);
    end
  endfunction

  // CURRENT CHIP
  logic [14:0] current_i;
  logic [14:0] current_q;
  logic        zero_chip; // position 32767
  logic [14:0] seek_i;
  logic [14:0] seek_q;
  logic [14:0] saved_i;
  logic [14:0] saved_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_i <= START;
      current_q <= START;
      zero_chip <= 1'b0;
    end else if (load_seek) begin
      current_i <= seek_i;
      current_q <= seek_q;
      zero_chip <= 1'b0;
    end else if (load_saved) begin
      current_i <= saved_i;
      current_q <= saved_q;
      zero_chip <= 1'b0;
    end else if (step) begin
      if (zero_chip) begin
        zero_chip <= 1'b0;
      end else begin
        current_i <= advance(current_i, TAPS_I);
        current_q <= advance(current_q, TAPS_Q);
        zero_chip <= (current_i == BEFORE_ZERO);
      end
    end
  end

  assign code_i = current_i[0] & ~zero_chip;
  assign code_q = current_q[0] & ~zero_chip;

  // PILOT-END COPY
  // The copy is taken at chip 560 of a half slot, 48 chips past a multiple of 64, so it is
  // never the inserted zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_i <= START;
      saved_q <= START;
    end else if (save) begin
      saved_i <= advance(current_i, TAPS_I);
      saved_q <= advance(current_q, TAPS_Q);
    end
  end

  // JUMP
  // The next-start copy and the seek register share one 64-chip jump, and the copy goes
  // first. Apart from its restart before an alignment it takes at most 16 steps after a start
  // event, so a seek still ends well within the eight chips that a commit allows.
  logic [14:0] next_i;
  logic [14:0] next_q;
  logic [8:0]  next_left;
  logic        next_busy;
  logic [14:0] jumped_i;
  logic [14:0] jumped_q;

  assign next_busy = (next_left != '0);
  assign jumped_i = jump(next_busy ? next_i : seek_i, JUMP_I);
  assign jumped_q = jump(next_busy ? next_q : seek_q, JUMP_Q);

  // SEEK
  // Every seek restarts from position 0 or 16. Targets stay at or below 64 * 511 + 16, so
  // the seek never passes the inserted zero. A copy from the next-start register brings its
  // remaining steps along and leaves no valid target, so the following target always seeks.
  logic [8:0] have_jumps;
  logic       have_pilot;
  logic       have_valid;
  logic [8:0] jumps_left;
  logic       retarget;

  assign retarget = ~seek_hold
                  & (~have_valid | ({seek_jumps, seek_pilot} != {have_jumps, have_pilot}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_i <= START;
      seek_q <= START;
      have_jumps <= '0;
      have_pilot <= 1'b0;
      have_valid <= 1'b0;
      jumps_left <= '0;
    end else if (seek_from_next) begin
      seek_i <= next_i;
      seek_q <= next_q;
      have_valid <= 1'b0;
      jumps_left <= next_left;
    end else if (retarget) begin
      seek_i <= seek_pilot ? START16_I : START;
      seek_q <= seek_pilot ? START16_Q : START;
      have_jumps <= seek_jumps;
      have_pilot <= seek_pilot;
      have_valid <= 1'b1;
      jumps_left <= seek_jumps;
    end else if ((jumps_left != '0) && !next_busy) begin
      seek_i <= jumped_i;
      seek_q <= jumped_q;
      jumps_left <= jumps_left - 9'd1;
    end
  end

  assign seek_done = ~retarget & (jumps_left == '0);

  // NEXT START
  // Chip 464 of the next start event of the settings in use, moved on one half slot at each
  // of their start events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_i <= START16_I;
      next_q <= START16_Q;
      next_left <= '0;
    end else if (next_restart) begin
      next_i <= START16_I;
      next_q <= START16_Q;
      next_left <= next_jumps;
    end else if (next_from_seek) begin
      next_i <= seek_i;
      next_q <= seek_q;
      next_left <= HALF_SLOT_JUMPS;
    end else if (next_advance) begin
      next_left <= next_left + HALF_SLOT_JUMPS;
    end else if (next_busy) begin
      next_i <= jumped_i;
      next_q <= jumped_q;
      next_left <= next_left - 9'd1;
    end
  end

endmodule
