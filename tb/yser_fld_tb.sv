`timescale 1ns / 1ps

module yser_fld_tb;

  import fld_pkg::FINGERS;

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_MASK = 7'h03;
  localparam logic [6:0] REG_SERVING = 7'h04;
  localparam logic [6:0] REG_DESKEW_LAG = 7'h05;
  localparam logic [6:0] REG_SYM_SHIFT = 7'h06;
  localparam logic [6:0] REG_SYSTIME = 7'h07;
  localparam logic [6:0] REG_MAC_INDEX = 7'h08;
  localparam logic [6:0] REG_DRC_LAST = 7'h0e;
  localparam logic [6:0] REG_RPC_LAST = 7'h0f;
  localparam logic [6:0] REG_DRC_THR = 7'h10;
  localparam logic [6:0] REG_FINGER = 7'h40;

  localparam logic [15:0] CHIP_ID = 16'h5946;

  // STATUS AND CTRL BITS
  localparam int FRAME_ERR = 0;
  localparam int FRAME_MISS = 1;
  localparam int BUF_OVERFLOW = 2;
  localparam int BUF_UNDERFLOW = 3;
  localparam int STROBE_ERR = 4;
  localparam int LATE_SYMBOL = 5;
  localparam int SYM_OVERFLOW = 6;
  localparam int ALIGNED = 8;
  localparam int ARMED = 9;

  localparam logic [15:0] CTRL_DP_RESET = 16'h0001;
  localparam logic [15:0] CTRL_SMP_RESET = 16'h0002;
  localparam logic [15:0] CTRL_RESYNC = 16'h0004;

  // SYMBOL PORT LAYOUT
  localparam int HSLOT_BYTES = 1600;
  localparam int PERIOD_BYTES = 32;

  // PORTS
  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       rst_n = 1'b1;
  logic [7:0] smp_data = 8'h00;
  logic       smp_frame = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       slot_strobe = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] sym_data;
  logic       sym_valid;
  logic       sym_hslot;
  logic [3:0] fb_drc;
  logic       fb_rpc;
  logic       fb_strobe;
  logic       spi_miso;
  logic       irq;

  yser_fld dut (
    .clk_sample (clk_sample),
    .smp_data   (smp_data),
    .smp_frame  (smp_frame),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_hslot  (sym_hslot),
    .fb_drc     (fb_drc),
    .fb_rpc     (fb_rpc),
    .fb_strobe  (fb_strobe),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .slot_strobe(slot_strobe),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // RUN SETTINGS
  string test_name = "workload";
  real   period_ns = 8.477;           // clk_core
  real   sample_phase_ns = 2.9;       // clk_sample rises this long after a clk_core rising edge
  real   input_delay_ns = 3.0;        // smp_data after clk_sample, inside the 2 to 13 ns window
  real   watchdog_us = 20000.0;
  int    seed = 1;
  bit    settings_ready = 1'b0;
  bit    sample_clock_hold = 1'b0;   // clk_sample held low, its edges still counted
  bit    finished = 1'b0;
  int    error_count = 0;
  int    check_count = 0;

  function automatic real chip_ns();
    return 96.0 * period_ns;
  endfunction

  function automatic real sample_ns();
    return 3.0 * period_ns;
  endfunction

  // REPORTING
  // The limit counts printed messages, not failures. Symbol bytes after the eighth count
  // without a message, so a run that differs in thousands of them still prints the
  // feedback words and register reads that differ after them.
  int fail_messages = 0;

  function automatic void fail(input string message);
    error_count++;
    fail_messages++;
    if (fail_messages <= 40)
      $display("BENCH FAIL %0s: %0s (at %0.3f us)", test_name, message, $realtime / 1000.0);
    else if (fail_messages == 41)
      $display("BENCH FAIL %0s: further failures not printed", test_name);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us] %0s", $realtime / 1000.0, message);
  endfunction

  function automatic void expect_equal(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check_count++;
    if (seen !== expected)
      fail($sformatf("%0s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  // CLOCKS
  // Edges sit at absolute times, so the 1:3 lock never drifts by rounding.
  initial begin : core_clock
    longint edge_index;
    real edge_time;
    wait (settings_ready);
    edge_index = 1;
    forever begin
      edge_time = edge_index * period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      edge_index++;
    end
  end

  initial begin : sample_clock
    longint edge_index;
    real edge_time;
    wait (settings_ready);
    edge_index = 1;
    forever begin
      edge_time = sample_phase_ns + edge_index * 1.5 * period_ns;
      #(edge_time - $realtime);
      clk_sample = edge_index[0] & !sample_clock_hold;
      edge_index++;
    end
  end

  task automatic wait_until(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic wait_samples(input int cycles);
    repeat (cycles) @(posedge clk_sample);
  endtask

  // CASE VECTORS
  localparam int MAX_SMP = 1 << 20;
  localparam int MAX_SYM = 1 << 17;
  localparam int MAX_STROBES = 1024;
  localparam int MAX_REGS = 1024;
  localparam int MAX_FB = 1024;

  localparam string CASES = "tests/cases/";

  logic [31:0] meta_mem [0:7];
  logic [8:0]  smp_mem [0:MAX_SMP-1];
  logic [31:0] strobe_mem [0:MAX_STROBES-1];
  logic [23:0] regs_mem [0:MAX_REGS-1];
  logic [8:0]  sym_mem [0:MAX_SYM-1];
  logic [19:0] fb_mem [0:MAX_FB-1];
  logic [15:0] fstat_mem [0:15];

  int         smp_lines = 0;
  int         strobe_lines = 0;
  int         reg_lines = 0;
  int         sym_lines = 0;
  int         fb_lines = 0;
  int         hslots_expected = 0;
  int         fingers_expected = 0;
  logic [6:0] status_expected = '0;
  int         case_fingers [$];                 // finger numbers in FSTAT order
  logic [15:0] case_reg_value [logic [6:0]];

  task automatic load_case(input string name);
    string dir;
    int fd;
    dir = {CASES, name, "/"};
    fd = $fopen({dir, "meta.hex"}, "r");
    if (fd == 0) begin
      fail({"vectors missing: ", dir, "meta.hex"});
      finish_run();
    end
    $fclose(fd);
    foreach (meta_mem[i])
      meta_mem[i] = 'x;
    $readmemh({dir, "meta.hex"}, meta_mem);
    if ($isunknown(meta_mem[7])) begin
      fail({"incomplete ", dir, "meta.hex"});
      finish_run();
    end
    smp_lines = meta_mem[0];
    strobe_lines = meta_mem[1];
    reg_lines = meta_mem[2];
    sym_lines = meta_mem[3];
    fb_lines = meta_mem[4];
    hslots_expected = meta_mem[5];
    fingers_expected = meta_mem[6];
    status_expected = meta_mem[7][6:0];
    if (smp_lines > MAX_SMP || sym_lines > MAX_SYM || strobe_lines > MAX_STROBES || strobe_lines < 1
        || reg_lines > MAX_REGS || fb_lines > MAX_FB || fingers_expected > 16) begin
      fail({"case ", name, " does not fit the bench's vector memories"});
      finish_run();
    end
    $readmemh({dir, "smp.hex"}, smp_mem, 0, smp_lines - 1);
    $readmemh({dir, "strobe.hex"}, strobe_mem, 0, strobe_lines - 1);
    if (reg_lines > 0)
      $readmemh({dir, "regs.hex"}, regs_mem, 0, reg_lines - 1);
    if (sym_lines > 0)
      $readmemh({dir, "sym.hex"}, sym_mem, 0, sym_lines - 1);
    if (fb_lines > 0)
      $readmemh({dir, "fb.hex"}, fb_mem, 0, fb_lines - 1);
    if (fingers_expected > 0)
      $readmemh({dir, "fstat.hex"}, fstat_mem, 0, fingers_expected - 1);

    // fingers and final register values of the setup writes
    case_fingers.delete();
    case_reg_value.delete();
    for (int i = 0; i < reg_lines; i++)
      case_reg_value[regs_mem[i][22:16]] = regs_mem[i][15:0];
    for (int f = 0; f < 16; f++)
      if (case_reg_value.exists(REG_FINGER + 7'(4 * f)))
        case_fingers.push_back(f);

    note($sformatf("case %0s: %0d sample lines, %0d strobes, %0d writes, %0d symbol bytes, %0d feedback words, %0d half slots, %0d fingers, STATUS %02h",
                   name, smp_lines, strobe_lines, reg_lines, sym_lines, fb_lines, hslots_expected,
                   fingers_expected, status_expected));
    if (case_fingers.size() != fingers_expected)
      fail($sformatf("case %0s configures %0d fingers, fstat.hex holds %0d", name, case_fingers.size(),
                     fingers_expected));
    if (smp_mem[0][8] !== 1'b1 || smp_lines % 4 != 0)
      fail($sformatf("case %0s must hold whole groups from its first line", name));
    if (sym_lines < HSLOT_BYTES * hslots_expected)
      fail($sformatf("case %0s has %0d symbol bytes for %0d half slots", name, sym_lines, hslots_expected));
  endtask

  // Group that a strobe first sampled with case line `line` tags (line 0 opens group 0).
  function automatic int tagged_group(input int line);
    return (line + 3) / 4;
  endfunction

  // SAMPLE STREAM
  // The bus is idle (zeros), filler (framed groups of zeros) or the loaded case.
  typedef enum int {STREAM_IDLE, STREAM_FILL, STREAM_CASE} stream_kind_t;

  stream_kind_t stream = STREAM_IDLE;
  stream_kind_t stream_after_case = STREAM_IDLE;
  bit     case_start_request = 1'b0;
  bit     fill_start_request = 1'b0;
  int     fill_start_byte = 0;
  int     case_line = 0;                 // next case line to drive
  longint sample_edge = 0;               // rising edges of clk_sample so far
  real    sample_rise_time = 0.0;
  int     fill_byte = 0;
  int     fill_missing_frames = 0;       // filler groups without smp_frame
  int     fill_misplaced_frames = 0;     // filler groups with a second smp_frame on byte 2
  int     strobe_at [longint];           // edge that first samples the strobe high, and cycles high
  int     case_extra_strobes [int];      // case line, and cycles high
  int     strobe_request = 0;
  int     strobe_left = 0;

  always @(posedge clk_sample) begin
    sample_edge++;
    sample_rise_time = $realtime;
    #(input_delay_ns);
    drive_sample();
  end

  task automatic drive_sample();
    if (case_start_request && (stream == STREAM_IDLE || (stream == STREAM_FILL && fill_byte == 0)
                               || (stream == STREAM_CASE && case_line % 4 == 0))) begin
      case_start_request = 1'b0;
      stream = STREAM_CASE;
      case_line = 0;
      for (int i = 0; i < strobe_lines; i++)
        strobe_at[sample_edge + 1 + longint'(strobe_mem[i])] = 8;
      foreach (case_extra_strobes[line])
        strobe_at[sample_edge + 1 + longint'(line)] = case_extra_strobes[line];
    end
    if (fill_start_request && stream == STREAM_IDLE) begin
      fill_start_request = 1'b0;
      stream = STREAM_FILL;
      fill_byte = fill_start_byte;
      fill_start_byte = 0;
    end

    case (stream)
      STREAM_FILL: begin
        smp_data = 8'h00;
        smp_frame = 1'b0;
        if (fill_byte == 0) begin
          if (fill_missing_frames > 0)
            fill_missing_frames--;
          else
            smp_frame = 1'b1;
        end
        if (fill_byte == 2 && fill_misplaced_frames > 0) begin
          fill_misplaced_frames--;
          smp_frame = 1'b1;
        end
        fill_byte = (fill_byte + 1) % 4;
      end
      STREAM_CASE: begin
        {smp_frame, smp_data} = smp_mem[case_line];
        case_line++;
        if (case_line == smp_lines) begin
          stream = stream_after_case;
          fill_byte = 0;
        end
      end
      default: begin
        smp_frame = 1'b0;
        smp_data = 8'h00;
      end
    endcase

    if (strobe_at.exists(sample_edge + 1)) begin
      strobe_request = strobe_at[sample_edge + 1];
      strobe_at.delete(sample_edge + 1);
    end
  endtask

  // Raised half a sample period before the edge that first samples it.
  always @(negedge clk_sample) begin
    if (strobe_left > 0) begin
      strobe_left--;
      if (strobe_left == 0)
        slot_strobe = 1'b0;
    end
    if (strobe_request > 0) begin
      if (slot_strobe)
        fail("bench error: slot_strobe pulses overlap");
      slot_strobe = 1'b1;
      strobe_left = strobe_request;
      strobe_request = 0;
    end
  end

  // Strobe first sampled `delay` edges from now.
  task automatic strobe_in(input int delay, input int high = 4);
    strobe_at[sample_edge + longint'(delay)] = high;
  endtask

  task automatic start_case(input stream_kind_t after);
    stream_after_case = after;
    case_start_request = 1'b1;
    wait (case_start_request == 1'b0);
  endtask

  task automatic start_filler(input int first_byte = 0);
    fill_start_byte = first_byte;
    fill_start_request = 1'b1;
  endtask

  task automatic stop_stream();
    stream = STREAM_IDLE;
    case_start_request = 1'b0;
    fill_start_request = 1'b0;
    fill_missing_frames = 0;
    fill_misplaced_frames = 0;
    strobe_at.delete();
  endtask

  // OUTPUT CHECKING
  // CHECK compares every byte and word in order, QUIET makes any transfer an error.
  typedef enum int {OUT_IGNORE, OUT_QUIET, OUT_CHECK} out_mode_t;

  out_mode_t   out_mode = OUT_IGNORE;
  bit          draining = 1'b0;             // a reset was asked for and has not surely acted yet
  bit          sample_reset_window = 1'b0;  // the sample domain is surely in reset
  bit          core_reset_window = 1'b0;    // the datapath is surely in reset
  int          sym_next = 0;
  int          sym_mismatches = 0;
  int          fb_next = 0;
  real         period_time [0:(MAX_SYM / PERIOD_BYTES) - 1];
  real         marker_time [$];
  int          fb_bits_left = 0;
  logic [15:0] fb_word = '0;
  logic [3:0]  fb_drc_word = '0;
  logic [3:0]  fb_drc_held = '0;
  bit          fb_drc_known = 1'b0;
  real         rst_low_since = 0.0;
  real         cs_high_since = 0.0;

  function automatic string sym_position(input int index);
    return $sformatf("byte %0d (half slot %0d, period %0d, code %0d, %0s)", index, index / HSLOT_BYTES,
                     (index % HSLOT_BYTES) / PERIOD_BYTES, (index % PERIOD_BYTES) / 2, (index % 2 != 0) ? "Q" : "I");
  endfunction

  // Nothing can leave before the first readout or decision after alignment, so earlier
  // words are stale.
  real check_start = 0.0;
  real last_sym_time = 0.0;
  bit  period_gaps_checked = 1'b1;   // cleared where a DESKEW_LAG write may read periods at once
  real chip_zero_time = 0.0;          // see CHIP TIMES
  bit  chips_measured = 1'b0;

  function automatic void restart_check();
    check_start = $realtime;
    sym_next = 0;
    fb_next = 0;
    fb_bits_left = 0;
    marker_time.delete();
    chips_measured = 1'b0;
    out_mode = OUT_CHECK;
  endfunction

  // A period leaves as one burst of 32 bytes, and the next period's readout comes at least
  // 16 chips later. As with symbol bytes, bursts after the fourth out of place count without
  // a message.
  int burst_faults = 0;

  function automatic void check_burst(input int index);
    real gap;
    string message;
    message = "";
    if (index > 0) begin
      gap = ($realtime - last_sym_time) / chip_ns();
      check_count++;
      if (index % PERIOD_BYTES != 0 && gap > 2.0)
        message = $sformatf("symbol burst: %0s comes %0.2f chips after the byte before it", sym_position(index), gap);
      else if (index % PERIOD_BYTES == 0 && period_gaps_checked && gap < 4.0)
        message = $sformatf("symbol burst: %0s comes %0.2f chips after the last byte of the period before",
                            sym_position(index), gap);
    end
    if (message != "") begin
      burst_faults++;
      if (burst_faults <= 4)
        fail(message);
      else
        error_count++;
    end
    last_sym_time = $realtime;
  endfunction

  function automatic void take_sym_byte(input logic [8:0] seen);
    check_count++;
    if (out_mode == OUT_QUIET) begin
      fail($sformatf("symbol byte %03h on a port that must be quiet", seen));
    end else if (out_mode == OUT_CHECK) begin
      if ($realtime - check_start < 600.0 * chip_ns())
        fail($sformatf("symbol byte %03h only %0.1f chips after alignment", seen, ($realtime - check_start) / chip_ns()));
      if (sym_next < sym_lines) begin
        check_burst(sym_next);
        if (seen !== sym_mem[sym_next]) begin
          sym_mismatches++;
          if (sym_mismatches <= 8)
            fail($sformatf("symbol %0s: expected hslot %0b data %02h, seen hslot %0b data %02h",
                           sym_position(sym_next), sym_mem[sym_next][8], sym_mem[sym_next][7:0], seen[8], seen[7:0]));
          else
            error_count++;
        end
        if (sym_next % PERIOD_BYTES == 0)
          period_time[sym_next / PERIOD_BYTES] = $realtime;
        if (sym_mem[sym_next][8])
          marker_time.push_back($realtime);
        sym_next++;
      end
    end
  endfunction

  // A word cut by a reset ends in zeros, which is a loss and not an error.
  function automatic bit cut_by_reset(input logic [19:0] seen, input logic [19:0] expected);
    for (int bits = 1; bits < 16; bits++)
      if (seen[15:0] == (expected[15:0] & ~16'((1 << bits) - 1)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_fb_word(input logic [19:0] seen);
    check_count++;
    if (out_mode != OUT_CHECK)
      return;
    if ($realtime - check_start < 2500.0 * chip_ns())
      fail($sformatf("feedback word %05h only %0.1f chips after alignment", seen, ($realtime - check_start) / chip_ns()));
    if (fb_next < fb_lines) begin
      if (seen !== fb_mem[fb_next]) begin
        if (draining && cut_by_reset(seen, fb_mem[fb_next])) begin
          note($sformatf("feedback word %0d cut by the reset", fb_next));
          return;
        end
        fail($sformatf("feedback word %0d: expected drc %0h word %04h, seen drc %0h word %04h", fb_next,
                       fb_mem[fb_next][19:16], fb_mem[fb_next][15:0], seen[19:16], seen[15:0]));
      end
      fb_next++;
    end
  endfunction

  function automatic void watch_outputs();
    if (sample_reset_window || (!rst_n && $realtime - rst_low_since > 2.0)) begin
      if ({sym_data, sym_valid, sym_hslot, fb_drc, fb_rpc, fb_strobe} !== '0)
        fail($sformatf("sample outputs not 0 in reset: sym_valid %b sym_hslot %b sym_data %02h fb_strobe %b fb_rpc %b fb_drc %0h",
                       sym_valid, sym_hslot, sym_data, fb_strobe, fb_rpc, fb_drc));
      fb_bits_left = 0;
      fb_drc_held = 4'h0;
      fb_drc_known = 1'b1;
      return;
    end
    if (core_reset_window && (sym_valid !== 1'b0 || fb_strobe !== 1'b0))
      fail("sym_valid or fb_strobe high while the datapath is in reset");

    if (sym_valid === 1'b1)
      take_sym_byte({sym_hslot, sym_data});
    else if (sym_valid !== 1'b0)
      fail("sym_valid unknown");

    if (fb_strobe === 1'b1) begin
      if (out_mode == OUT_QUIET)
        fail("fb_strobe on a port that must be quiet");
      if (fb_bits_left != 0 && !draining)
        fail($sformatf("fb_strobe %0d bits into a feedback word", 16 - fb_bits_left));
      fb_word = {fb_rpc, 15'h0000};
      fb_drc_word = fb_drc;
      fb_drc_held = fb_drc;
      fb_drc_known = 1'b1;
      fb_bits_left = 15;
    end else if (fb_strobe !== 1'b0) begin
      fail("fb_strobe unknown");
    end else begin
      if (fb_drc_known && fb_drc !== fb_drc_held && !draining) begin
        fail($sformatf("fb_drc moved from %0h to %0h without fb_strobe", fb_drc_held, fb_drc));
        fb_drc_held = fb_drc;
      end
      if (fb_bits_left > 0) begin
        fb_bits_left--;
        fb_word[fb_bits_left] = fb_rpc;
        if (fb_bits_left == 0)
          take_fb_word({fb_drc_word, fb_word});
      end
    end
  endfunction

  always @(negedge rst_n)
    rst_low_since = $realtime;

  always @(posedge spi_cs_n)
    cs_high_since = $realtime;

  always @(negedge clk_sample) begin
    if (out_mode != OUT_IGNORE) begin
      watch_outputs();
      if (!rst_n && $realtime - rst_low_since > 2.0) begin
        if (irq !== 1'b0)
          fail("irq high while rst_n is low");
        if (spi_miso !== 1'b0)
          fail("spi_miso not 0 while rst_n is low");
      end
      if (spi_cs_n && $realtime - cs_high_since > 2.0 && spi_miso !== 1'b0)
        fail("spi_miso not 0 while spi_cs_n is high");
    end
  end

  // SPI HOST
  real spi_half_ns = 50.0;
  real spi_free_at = 0.0;
  real spi_last_rise = 0.0;
  real spi_address_time = 0.0;
  real rst_rise_time = 0.0;
  bit  spi_busy = 1'b0;

  // Time of bit 0's rising edge for a frame that starts now or when the bus is free.
  function automatic real spi_next_last_edge();
    real start;
    start = $realtime;
    if (spi_free_at > start)
      start = spi_free_at;
    if (rst_rise_time + 100.0 > start)
      start = rst_rise_time + 100.0;
    return start + 63.0 * spi_half_ns;
  endfunction

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] read_data, input int length = 32);
    logic [31:0] frame;
    wait (!spi_busy);
    spi_busy = 1'b1;
    frame = {write, address, 8'h00, data};
    read_data = 16'h0000;
    wait_until(spi_free_at);
    wait_until(rst_rise_time + 100.0);
    spi_cs_n = 1'b0;
    for (int k = 0; k < length; k++) begin
      spi_mosi = frame[31-k];
      #(spi_half_ns);
      spi_sck = 1'b1;
      spi_last_rise = $realtime;
      if (k == 7)
        spi_address_time = $realtime;
      #(spi_half_ns);
      spi_sck = 1'b0;
      if (!write && k >= 15 && k <= 30)
        read_data[30-k] = spi_miso;
      else if (k <= 30 && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b outside the data phase (bit %0d of a %0s of %02h)", spi_miso, 31 - k,
                       write ? "write" : "read", address));
    end
    spi_mosi = 1'b0;
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_free_at = $realtime + 100.0;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b0, address, 16'h0000, data);
    if ($isunknown(data))
      fail($sformatf("read of %02h returned unknown bits %b", address, data));
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    spi_read(address, data);
    check_count++;
    if (data !== expected)
      fail($sformatf("%0s: register %02h expected %04h, read %04h", what, address, expected, data));
  endtask

  task automatic write_case_regs();
    for (int i = 0; i < reg_lines; i++)
      spi_write(regs_mem[i][22:16], regs_mem[i][15:0]);
  endtask

  // Field bits of a writable register, 0 for read-only and unlisted addresses.
  function automatic logic [15:0] rw_mask(input logic [6:0] address);
    if (address == REG_IRQ_MASK)
      return 16'h007f;
    if (address == REG_SERVING)
      return 16'h0007;
    if (address == REG_DESKEW_LAG)
      return 16'h00ff;
    if (address == REG_SYM_SHIFT)
      return 16'h000f;
    if (address >= REG_MAC_INDEX && address < REG_MAC_INDEX + 6)
      return 16'h003f;
    if (address > REG_DRC_THR && address < REG_DRC_THR + 16)
      return 16'hffff;
    if (address >= REG_FINGER && int'(address) - int'(REG_FINGER) < 4 * FINGERS) begin
      case (address[1:0])
        2'd0: return 16'h001f;
        2'd1: return 16'h03ff;
        2'd2: return 16'h01ff;
        default: return 16'h0000;
      endcase
    end
    return 16'h0000;
  endfunction

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      REG_ID: return CHIP_ID;
      REG_STATUS: return 16'h0200;
      REG_DESKEW_LAG: return 16'd64;
      REG_SYM_SHIFT: return 16'd4;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [6:0] finger_reg(input int finger, input int field);
    return REG_FINGER + 7'(4 * finger + field);
  endfunction

  // RESETS
  // rst_n low for low_ns, or until release_at. The bus stops while rst_n is low and, when
  // restart is set, the first framed byte is registered at the first clk_sample edge after
  // the release.
  task automatic pulse_rst_n(input real low_ns, input bit restart = 1'b1, input real release_at = 0.0);
    real release_time;
    draining = 1'b1;
    rst_n = 1'b0;
    #(1.0);
    out_mode = OUT_QUIET;
    fb_drc_known = 1'b0;
    stop_stream();
    release_time = (release_at > 0.0) ? release_at : rst_low_since + low_ns;
    if (restart) begin
      wait_until(release_time - sample_ns());
      start_filler();
    end
    wait_until(release_time);
    if ($realtime - rst_low_since < 199.999)
      fail("bench error: rst_n pulse shorter than 200 ns");
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    draining = 1'b0;
  endtask

  // CTRL reset bits set by one frame and cleared by the next, the shortest that SPI allows.
  // The check windows open once the set write has surely reached both domains and close at
  // the clearing frame's last edge. A sample reset stops the bus inside the window and
  // restarts it for the first edge after that last edge.
  task automatic pulse_ctrl(input logic [15:0] bits, input real clear_edge_at = 0.0);
    real set_edge;
    real clear_edge;
    draining = 1'b1;
    if ((bits & (CTRL_SMP_RESET | CTRL_DP_RESET)) != 0)
      fb_drc_known = 1'b0;
    spi_write(REG_CTRL, bits);
    set_edge = spi_last_rise;
    if (clear_edge_at > 0.0)
      wait_until(clear_edge_at - 63.0 * spi_half_ns);
    clear_edge = spi_next_last_edge();
    fork
      begin
        wait_until(set_edge + 10.0 * period_ns + 4.0 * sample_ns());
        if ((bits & CTRL_SMP_RESET) != 0) begin
          sample_reset_window = 1'b1;
          stop_stream();
        end
        if ((bits & CTRL_DP_RESET) != 0)
          core_reset_window = 1'b1;
        out_mode = OUT_QUIET;
        draining = 1'b0;
        wait_until(clear_edge - sample_ns());
        if ((bits & CTRL_SMP_RESET) != 0)
          start_filler();
        wait_until(clear_edge);
        sample_reset_window = 1'b0;
        core_reset_window = 1'b0;
      end
    join_none
    spi_write(REG_CTRL, 16'h0000);
    note($sformatf("CTRL %0h set by the frame ending %0.3f us, cleared by the frame ending %0.3f us", bits,
                   set_edge / 1000.0, clear_edge / 1000.0));
    if (sample_reset_window || core_reset_window || draining)
      fail("bench error: reset window still open after the clearing frame");
  endtask

  task automatic power_on(input real low_ns = 1000.0);
    out_mode = OUT_IGNORE;
    fb_drc_known = 1'b0;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    slot_strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    // rst_n falls after time 0, and spi_cs_n rises after it, so that every asynchronous
    // reset sees an edge in an event-driven simulator. The SPI frame reset (rst_n and not
    // spi_cs_n) would otherwise be low from time 0, and its registers, whose clock does
    // not run during reset, would keep their start state.
    spi_cs_n = 1'b0;
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    spi_cs_n = 1'b1;
    #(19.0);
    out_mode = OUT_QUIET;
    pulse_rst_n(low_ns, 1'b0);
  endtask

  // Setup writes on the filler and the case from line 0, checked from its aligning strobe.
  task automatic replay_case(input bit write_regs);
    out_mode = OUT_QUIET;
    if (stream == STREAM_IDLE)
      start_filler();
    if (write_regs)
      write_case_regs();
    start_case(STREAM_FILL);
    wait (stream != STREAM_CASE || case_line > int'(strobe_mem[0]));
    restart_check();
  endtask

  task automatic wait_symbols(input int count, input real timeout_chips);
    real limit;
    limit = $realtime + timeout_chips * chip_ns();
    while (sym_next < count && $realtime < limit)
      @(negedge clk_sample);
    if (sym_next < count)
      fail($sformatf("%0d of %0d symbol bytes arrived within %0.0f chips", sym_next, count, timeout_chips));
  endtask

  task automatic wait_fb(input int count, input real timeout_chips);
    real limit;
    limit = $realtime + timeout_chips * chip_ns();
    while (fb_next < count && $realtime < limit)
      @(negedge clk_sample);
    if (fb_next < count)
      fail($sformatf("%0d of %0d feedback words arrived within %0.0f chips", fb_next, count, timeout_chips));
  endtask

  task automatic check_status(input logic [6:0] sticky, input bit aligned, input string what);
    logic [15:0] status;
    spi_read(REG_STATUS, status);
    check_count++;
    if (status[6:0] !== sticky || status[ALIGNED] !== aligned || status[ARMED] !== !aligned)
      fail($sformatf("%0s: STATUS %04h, expected sticky %02h ALIGNED %0b ARMED %0b", what, status, sticky,
                     aligned, !aligned));
  endtask

  task automatic check_running(input bit running, input string what);
    logic [15:0] fstat;
    foreach (case_fingers[i]) begin
      spi_read(finger_reg(case_fingers[i], 3), fstat);
      check_count++;
      if (fstat[15] !== running)
        fail($sformatf("%0s: FSTAT of finger %0d reads %04h, running %0b expected", what, case_fingers[i], fstat,
                       running));
    end
  endtask

  task automatic check_fstat();
    logic [15:0] value;
    foreach (case_fingers[i]) begin
      spi_read(finger_reg(case_fingers[i], 3), value);
      check_count++;
      if ({value[15], value[9:0]} !== {fstat_mem[i][15], fstat_mem[i][9:0]})
        fail($sformatf("FSTAT of finger %0d: expected %04h, read %04h", case_fingers[i], fstat_mem[i], value));
    end
  endtask

  task automatic check_irq(input bit expected, input string what);
    #(20.0 * period_ns);
    check_count++;
    if (irq !== expected)
      fail($sformatf("%0s: irq %b, expected %b", what, irq, expected));
  endtask

  // Time at which byte `index` of the current replay is due, from the last period seen before it.
  function automatic real period_due(input int index);
    int period;
    int seen;
    period = index / PERIOD_BYTES;
    seen = (sym_next - 1) / PERIOD_BYTES;
    if (seen < 0 || seen / 50 != period / 50)
      return 0.0;
    return period_time[seen] + 16.0 * chip_ns() * real'(period - seen);
  endfunction

  // The sticky bits a replay with a framed tail ends with.
  function automatic logic [6:0] replay_status();
    return status_expected & ~7'(1 << FRAME_MISS);
  endfunction

  // WORKLOAD TEST
  task automatic test_workload(input string name = "workload");
    real worst;
    real interval;
    logic [15:0] value;
    load_case(name);
    power_on();
    write_case_regs();
    restart_check();
    start_case(STREAM_IDLE);
    wait (stream != STREAM_CASE);
    wait_symbols(sym_lines, 2048.0);
    wait_fb(fb_lines, 2048.0);

    check_status(status_expected, 1'b1, "STATUS at the end of the case");
    spi_read(REG_STATUS, value);
    if (value[LATE_SYMBOL])
      fail("STATUS.LATE_SYMBOL set: a stream fell behind its schedule");
    check_fstat();

    if (marker_time.size() != hslots_expected)
      fail($sformatf("%0d half-slot markers, %0d expected", marker_time.size(), hslots_expected));
    if (name != "workload") begin
      spi_read(REG_DRC_LAST, value);
      expect_equal(value[3:0], fb_mem[fb_lines - 1][19:16], "DRC_LAST after the last feedback word");
    end else if (marker_time.size() < 2) begin
      fail("fewer than two whole half slots, so no chip_cycles figure");
    end else begin
      worst = 0.0;
      for (int k = 1; k < marker_time.size(); k++) begin
        interval = (marker_time[k] - marker_time[k-1]) / period_ns / 1024.0;
        note($sformatf("half slot %0d to %0d: %0.3f core cycles a chip", k - 1, k, interval));
        if (interval > worst)
          worst = interval;
      end
      $display("FIGURE chip_cycles %0.2f", worst);

      // Finger corners that the workload case does not reach: two fingers whose second
      // read slots meet, tracking steps both ways, a lone finger deciding the DRC, and two
      // mid-run commits, one of them written before a start event that must be skipped.
      test_moves("finger_mix");
    end
  endtask

  // RESETS TEST
  // Each mid-traffic reset lands a few sample cycles into a symbol burst, so the symbol FIFO
  // holds words. The next replay must start again from the first expected byte.
  task automatic reset_in_burst(input string kind, input int period, input int offset_samples);
    real due;
    if (kind == "rst_n") begin
      wait_symbols(period * PERIOD_BYTES + 1, 2800.0);
      due = period_time[period] + (real'(offset_samples) + 0.37) * sample_ns();
    end else begin
      // the SPI frame is aimed from the burst before, which comes 16 chips earlier
      wait_symbols((period - 1) * PERIOD_BYTES + 1, 2800.0);
      due = period_time[period - 1] + 16.0 * chip_ns() + real'(offset_samples) * sample_ns();
    end
    note($sformatf("%0s %0d sample cycles into period %0d of half slot %0d", kind, offset_samples,
                   period % 50, period / 50));
    if (kind == "rst_n") begin
      wait_until(due);
      pulse_rst_n(200.0);
    end else begin
      // the write lands in the core at most 10 cycles after its last edge
      wait_until(due - 63.0 * spi_half_ns - 5.0 * period_ns);
      pulse_ctrl((kind == "DP_RESET") ? CTRL_DP_RESET : CTRL_SMP_RESET);
    end
  endtask

  task automatic after_reset_checks(input string kind);
    bit datapath;
    datapath = (kind != "SMP_RESET");
    if (kind == "rst_n") begin
      spi_write(REG_IRQ_MASK, 16'h005a);
      spi_expect(REG_IRQ_MASK, 16'h005a, "first write after rst_n");
      spi_expect(REG_CTRL, 16'h0000, "CTRL after rst_n");
      spi_expect(REG_DESKEW_LAG, 16'd64, "DESKEW_LAG after rst_n");
      check_status(7'h00, 1'b0, "STATUS after rst_n");
      spi_write(REG_IRQ_MASK, 16'h0000);
    end else begin
      spi_expect(REG_CTRL, 16'h0000, {"first access after ", kind});
      spi_expect(REG_DESKEW_LAG, case_reg_value[REG_DESKEW_LAG], {"DESKEW_LAG kept by ", kind});
      spi_expect(REG_SYM_SHIFT, case_reg_value[REG_SYM_SHIFT], {"SYM_SHIFT kept by ", kind});
      spi_expect(finger_reg(case_fingers[0], 0), datapath ? 16'h0000 : case_reg_value[finger_reg(case_fingers[0], 0)],
                 {"FCTL after ", kind});
      spi_expect(finger_reg(case_fingers[0], 1), datapath ? 16'h0000 : case_reg_value[finger_reg(case_fingers[0], 1)],
                 {"FDELAY after ", kind});
      check_status(replay_status(), 1'b0, {"STATUS after ", kind});
      check_running(1'b0, {"fingers after ", kind});
    end
  endtask

  task automatic test_resets();
    load_case("restart");
    if (fb_lines < 1 || hslots_expected < 2)
      fail("the restart case needs two half slots and a feedback word");
    power_on();

    // whole case to its feedback word, then a sample reset in the last bursts of half slot 1
    replay_case(1'b1);
    wait_fb(1, 2800.0);
    reset_in_burst("SMP_RESET", 98, 6);
    if (sym_next < (2 * 50 - 2) * PERIOD_BYTES)
      fail($sformatf("only %0d symbol bytes before the sample reset", sym_next));
    after_reset_checks("SMP_RESET");

    // chip reset and datapath reset, each in the first burst of a replay
    replay_case(1'b0);
    reset_in_burst("rst_n", 0, 3);
    after_reset_checks("rst_n");
    replay_case(1'b1);
    reset_in_burst("DP_RESET", 1, 9);
    after_reset_checks("DP_RESET");
    replay_case(1'b1);
    wait_symbols(PERIOD_BYTES + 1, 1200.0);

    sweep_releases();
  endtask

  // Each reset at its shortest, alone and together, released at phases spread over one
  // clk_sample cycle. An SPI frame and a framed byte follow at once, then a strobe must align.
  task automatic sweep_releases();
    string kinds [$];
    real phases [$];
    real release_time;
    logic [15:0] value;
    logic [15:0] mask_value;
    for (int j = 0; j < 12; j++) begin
      kinds.push_back("rst_n");
      phases.push_back(real'(j) / 12.0);
      if (j % 2 == 0) begin
        kinds.push_back("SMP_RESET");
        phases.push_back(real'(j) / 12.0 + 1.0 / 24.0);
      end
      if (j % 4 == 1) begin
        kinds.push_back("DP_RESET");
        phases.push_back(real'(j) / 12.0);
        kinds.push_back("DP_RESET and SMP_RESET");
        phases.push_back(real'(j) / 12.0 + 1.0 / 24.0);
      end
      if (j % 6 == 3) begin
        kinds.push_back("rst_n over CTRL");
        phases.push_back(real'(j) / 12.0);
      end
    end

    foreach (kinds[j]) begin
      wait_samples(4 + $urandom_range(0, 40));
      release_time = sample_rise_time + 3.0 * sample_ns() + phases[j] * sample_ns() + 0.0137;
      case (kinds[j])
        "rst_n": pulse_rst_n(0.0, 1'b1, release_time + 200.0);
        "rst_n over CTRL": begin
          spi_write(REG_CTRL, CTRL_DP_RESET | CTRL_SMP_RESET);
          pulse_rst_n(0.0, 1'b1, sample_rise_time + 4.0 * sample_ns() + phases[j] * sample_ns() + 200.0137);
        end
        default: pulse_ctrl((kinds[j] == "DP_RESET") ? CTRL_DP_RESET : (kinds[j] == "SMP_RESET") ? CTRL_SMP_RESET
                                                                        : CTRL_DP_RESET | CTRL_SMP_RESET,
                            release_time + 2.0 * 64.0 * spi_half_ns + 100.0);
      endcase
      if (stream == STREAM_IDLE)
        start_filler();
      mask_value = 16'($urandom_range(1, 127));
      spi_write(REG_IRQ_MASK, mask_value);
      spi_expect(REG_IRQ_MASK, mask_value, $sformatf("first write after %0s (release %0d)", kinds[j], j));
      spi_expect(REG_CTRL, 16'h0000, $sformatf("CTRL after %0s (release %0d)", kinds[j], j));
      spi_read(REG_STATUS, value);
      check_count++;
      if (value[6:0] !== 7'h00 || value[ALIGNED] !== 1'b0 || value[ARMED] !== 1'b1)
        fail($sformatf("STATUS %04h after %0s (release %0d): sticky 0 and ARMED expected", value, kinds[j], j));
      strobe_in(2 + $urandom_range(0, 3), 4);
      #(3.0 * chip_ns());
      spi_read(REG_SYSTIME, value);
      check_count++;
      if (value < 1 || value > 8)
        fail($sformatf("SYSTIME %0d some 5 chips after the strobe that follows %0s (release %0d)", value, kinds[j], j));
      spi_read(REG_STATUS, value);
      check_count++;
      if (value[6:0] !== 7'h00 || value[ALIGNED] !== 1'b1 || value[ARMED] !== 1'b0)
        fail($sformatf("STATUS %04h after the strobe that follows %0s (release %0d): ALIGNED expected", value,
                       kinds[j], j));
    end
    note($sformatf("%0d reset releases swept", kinds.size()));
  endtask

  // SPI TEST
  task automatic test_spi();
    logic [15:0] pattern [logic [6:0]];
    logic [15:0] value;
    logic [6:0] address;
    logic [6:0] read_only [10];
    int cut_lengths [8] = '{1, 8, 9, 16, 17, 24, 25, 31};
    int responding;

    // first frame after rst_n, at the earliest allowed time
    power_on();
    spi_write(REG_IRQ_MASK, 16'h002a);
    spi_expect(REG_IRQ_MASK, 16'h002a, "first write after power-on");
    pulse_rst_n(200.0, 1'b0);
    spi_write(REG_SERVING, 16'h0005);
    spi_expect(REG_SERVING, 16'h0005, "first write after rst_n");
    spi_expect(REG_IRQ_MASK, 16'h0000, "IRQ_MASK cleared by rst_n");

    // reset values
    pulse_rst_n(200.0, 1'b0);
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (a < 32 || (a >= 64 && a < 64 + 4 * FINGERS) || a == 32 || a == 63 || a == 127 || a == 64 + 4 * FINGERS)
        spi_expect(address, reset_value(address), "reset value");
    end

    // read-back of every writable register, a random pattern and its complement
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 128; a++) begin
        address = 7'(a);
        if (rw_mask(address) != 0) begin
          pattern[address] = (round == 0) ? 16'($urandom) : ~pattern[address];
          spi_write(address, pattern[address]);
        end
      end
      for (int a = 0; a < 128; a++) begin
        address = 7'(a);
        if (rw_mask(address) != 0)
          spi_expect(address, pattern[address] & rw_mask(address), "read-back");
      end
    end

    // descending pass with a value of its own at each address, so that a write decoded
    // for every address leaves a wrong value behind
    for (int a = 127; a >= 0; a--) begin
      address = 7'(a);
      if (rw_mask(address) != 0) begin
        pattern[address] = {1'b0, address, 1'b0, address} ^ 16'h5a5a;
        spi_write(address, pattern[address]);
      end
    end
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (rw_mask(address) != 0)
        spi_expect(address, pattern[address] & rw_mask(address), "descending read-back");
    end

    // number of fingers seen at the port
    responding = 0;
    for (int f = 0; f < 16; f++) begin
      spi_write(finger_reg(f, 1), 16'h0155);
      spi_read(finger_reg(f, 1), value);
      if (value == 16'h0155)
        responding++;
    end
    expect_equal(responding, FINGERS, "fingers answering at FDELAY");

    // CTRL bits, and finger registers cleared by the datapath reset
    spi_write(REG_CTRL, CTRL_RESYNC);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after RESYNC");
    check_status(7'h00, 1'b0, "STATUS after RESYNC while armed");
    spi_write(REG_CTRL, CTRL_DP_RESET);
    spi_expect(REG_CTRL, CTRL_DP_RESET, "CTRL with DP_RESET");
    spi_expect(finger_reg(0, 1), 16'h0000, "FDELAY 0 in datapath reset");
    spi_write(finger_reg(1, 2), 16'h00aa);
    spi_expect(finger_reg(1, 2), 16'h0000, "FPN 1 written in datapath reset");
    spi_write(REG_CTRL, 16'h0000);
    for (int f = 0; f < FINGERS; f++)
      for (int field = 0; field < 3; field++)
        spi_expect(finger_reg(f, field), 16'h0000, "finger register after datapath reset");
    spi_expect(REG_SERVING, pattern[REG_SERVING] & 16'h0007, "SERVING kept by datapath reset");
    spi_write(REG_CTRL, CTRL_SMP_RESET);
    spi_expect(REG_CTRL, CTRL_SMP_RESET, "CTRL with SMP_RESET");
    spi_write(REG_CTRL, 16'h0000);
    spi_expect(REG_CTRL, 16'h0000, "CTRL cleared");
    spi_expect(REG_SYM_SHIFT, pattern[REG_SYM_SHIFT] & 16'h000f, "SYM_SHIFT kept by sample reset");

    // read-only and unlisted addresses ignore writes
    read_only = '{REG_ID, REG_SYSTIME, REG_DRC_LAST, REG_RPC_LAST, REG_DRC_THR, 7'h20, 7'h3f, 7'h7f,
                  finger_reg(0, 3), finger_reg(FINGERS - 1, 3)};
    foreach (read_only[i]) begin
      address = read_only[i];
      spi_write(address, 16'hffff);
      spi_expect(address, reset_value(address), "read-only or unlisted address after a write");
    end

    // frames cut short
    spi_write(REG_IRQ_MASK, 16'h0011);
    foreach (cut_lengths[i]) begin
      spi_frame(1'b1, REG_IRQ_MASK, 16'h006e, value, cut_lengths[i]);
      spi_expect(REG_IRQ_MASK, 16'h0011, $sformatf("IRQ_MASK after a write cut at %0d bits", cut_lengths[i]));
    end
    spi_frame(1'b0, REG_ID, 16'h0000, value, 20);
    spi_write(REG_IRQ_MASK, 16'h0022);
    spi_expect(REG_IRQ_MASK, 16'h0022, "write after a cut read");
    spi_write(REG_IRQ_MASK, 16'h0000);

    // RW1C
    start_filler(2);
    #(4.0 * chip_ns());
    check_status(7'h00, 1'b0, "STATUS after a bus that starts inside a group");
    fill_missing_frames = 1;
    fill_misplaced_frames = 1;
    #(2.0 * chip_ns());
    check_status(7'h03, 1'b0, "STATUS after a missing and a misplaced smp_frame");
    spi_write(REG_STATUS, 16'h0300);
    check_status(7'h03, 1'b0, "STATUS after a write to its read-only bits");
    spi_write(REG_STATUS, 16'h0001);
    check_status(7'h02, 1'b0, "STATUS after clearing FRAME_ERR");
    spi_write(REG_STATUS, 16'h0000);
    check_status(7'h02, 1'b0, "STATUS after a write of 0");
    fill_misplaced_frames = 1000000;
    #(1.0 * chip_ns());
    spi_write(REG_STATUS, 16'h0003);
    check_status(7'h01, 1'b0, "STATUS cleared while FRAME_ERR events go on");
    fill_misplaced_frames = 0;
    #(1.0 * chip_ns());
    spi_write(REG_STATUS, 16'h007f);
    check_status(7'h00, 1'b0, "STATUS after clearing all");
    stop_stream();

    // any access at any time while symbols flow
    load_case("restart");
    pulse_rst_n(200.0);
    replay_case(1'b1);
    fork
      spi_traffic();
    join_none
    wait_symbols(10 * PERIOD_BYTES, 1200.0);
    traffic_stop = 1'b1;
    wait (traffic_done);
    spi_half_ns = 50.0;
    check_status(replay_status(), 1'b1, "STATUS after SPI traffic");
  endtask

  bit traffic_stop = 1'b0;
  bit traffic_done = 1'b0;

  // Random frames at random times and SPI clock rates while the case runs. Writes either
  // repeat the case's value or go to registers that no datapath result depends on.
  task automatic spi_traffic();
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] last_time;
    logic [6:0] address;
    real last_read_at;
    int choice;
    int finger;
    int frames;
    last_time = 0;
    last_read_at = 0.0;
    frames = 0;
    while (!traffic_stop) begin
      spi_half_ns = 50.0 + real'($urandom_range(0, 70));
      #(real'($urandom_range(0, 2000)) / 10.0);
      choice = $urandom_range(0, 9);
      finger = case_fingers[$urandom_range(0, case_fingers.size() - 1)];
      frames++;
      case (choice)
        0: spi_expect(REG_ID, CHIP_ID, "ID during traffic");
        1: begin
          spi_read(REG_STATUS, value);
          check_count++;
          if (value[6:0] !== 7'h00)
            fail($sformatf("STATUS %04h during SPI traffic", value));
        end
        2: begin
          spi_read(REG_SYSTIME, value);
          if (last_read_at > 0.0 && value[14:0] != 0) begin
            real elapsed;
            int step;
            elapsed = (spi_address_time - last_read_at) / chip_ns();
            step = int'(value[14:0]) - int'(last_time[14:0]);
            check_count++;
            if (real'(step) < elapsed - 2.0 || real'(step) > elapsed + 2.0)
              fail($sformatf("SYSTIME moved by %0d chips in %0.2f chips", step, elapsed));
          end
          last_time = value;
          last_read_at = spi_address_time;
        end
        3: begin
          written = 16'($urandom);
          spi_write(REG_IRQ_MASK, written);
          spi_expect(REG_IRQ_MASK, written & 16'h007f, "IRQ_MASK during traffic");
        end
        4: begin
          address = (REG_SERVING + 7'($urandom_range(0, 2)));
          spi_write(address, case_reg_value[address]);
          spi_expect(address, case_reg_value[address], "rewritten register during traffic");
        end
        5: begin
          address = REG_DRC_THR + 7'($urandom_range(1, 15));
          spi_write(address, case_reg_value[address]);
        end
        6: begin
          address = finger_reg(finger, 1 + $urandom_range(0, 1));
          written = 16'($urandom) & rw_mask(address);
          spi_write(address, written);
          spi_expect(address, written, "finger shadow during traffic");
          spi_write(address, case_reg_value[address]);
        end
        7: begin
          // the commit takes effect at the first start event, which precedes the first symbol
          spi_read(finger_reg(finger, 3), value);
          check_count++;
          if (value !== (16'h8000 | case_reg_value[finger_reg(finger, 1)]) && !(sym_next == 0 && value == 16'h0000))
            fail($sformatf("FSTAT of finger %0d reads %04h during traffic", finger, value));
        end
        8: spi_frame(1'b1, REG_SERVING, 16'h0007, value, $urandom_range(1, 31));
        default: spi_expect(7'h20 + 7'($urandom_range(0, 31)), 16'h0000, "unlisted address during traffic");
      endcase
    end
    note($sformatf("%0d SPI frames during traffic", frames));
    spi_write(REG_IRQ_MASK, 16'h0000);
    traffic_done = 1'b1;
  endtask

  // FRAME TEST
  task automatic test_frame();
    power_on();
    spi_write(REG_IRQ_MASK, 16'h0000);

    // a bus that starts inside a group raises nothing
    start_filler(1);
    #(3.0 * chip_ns());
    check_status(7'h00, 1'b0, "STATUS after a bus that starts inside a group");
    check_irq(1'b0, "irq with nothing set");

    // missing smp_frame
    fill_missing_frames = 1;
    #(1.0 * chip_ns());
    check_status(7'(1 << FRAME_MISS), 1'b0, "STATUS after a group without smp_frame");
    check_irq(1'b0, "irq with FRAME_MISS masked");
    spi_write(REG_IRQ_MASK, 16'(1 << FRAME_ERR));
    check_irq(1'b0, "irq with another bit enabled");
    spi_write(REG_IRQ_MASK, 16'(1 << FRAME_MISS));
    check_irq(1'b1, "irq with FRAME_MISS enabled");
    spi_write(REG_STATUS, 16'(1 << FRAME_MISS));
    check_irq(1'b0, "irq after clearing FRAME_MISS");
    check_status(7'h00, 1'b0, "STATUS after clearing FRAME_MISS");

    // misplaced smp_frame
    fill_misplaced_frames = 1;
    #(1.0 * chip_ns());
    check_status(7'(1 << FRAME_ERR), 1'b0, "STATUS after a misplaced smp_frame");
    check_irq(1'b0, "irq with FRAME_ERR masked");
    spi_write(REG_IRQ_MASK, 16'h007f);
    check_irq(1'b1, "irq with every bit enabled");
    spi_write(REG_IRQ_MASK, 16'(1 << FRAME_ERR));
    check_irq(1'b1, "irq with FRAME_ERR enabled");
    spi_write(REG_STATUS, 16'(1 << FRAME_ERR));
    check_irq(1'b0, "irq after clearing FRAME_ERR");

    // a missing and a misplaced frame in consecutive groups
    fill_missing_frames = 1;
    #(20.0 * sample_ns());
    fill_misplaced_frames = 1;
    #(1.0 * chip_ns());
    check_status(7'(1 << FRAME_ERR) | 7'(1 << FRAME_MISS), 1'b0, "STATUS after both faults");
    spi_write(REG_STATUS, 16'h007f);

    // groups dropped while aligned end in an underflow, and the next strobe aligns again
    strobe_in(3, 4);
    #(4.0 * chip_ns());
    check_status(7'h00, 1'b1, "STATUS after the aligning strobe");
    spi_write(REG_IRQ_MASK, 16'(1 << BUF_UNDERFLOW));
    check_irq(1'b0, "irq before the underflow");
    fill_misplaced_frames = 8 * 6;
    #(8.0 * chip_ns());
    check_status(7'(1 << FRAME_ERR) | 7'(1 << BUF_UNDERFLOW), 1'b0, "STATUS after groups were dropped while aligned");
    check_irq(1'b1, "irq after the underflow");
    strobe_in(3, 4);
    #(4.0 * chip_ns());
    check_status(7'(1 << FRAME_ERR) | 7'(1 << BUF_UNDERFLOW), 1'b1, "STATUS after the strobe that follows the underflow");
    spi_write(REG_STATUS, 16'h007f);
    check_irq(1'b0, "irq after clearing the underflow");
    check_status(7'h00, 1'b1, "STATUS after clearing the underflow");

    // one chip of groups dropped leaves a single frame without a chip, which is no underflow
    fill_misplaced_frames = 8;
    #(8.0 * chip_ns());
    check_irq(1'b0, "irq after one chip was dropped");
    check_status(7'(1 << FRAME_ERR), 1'b1, "STATUS after one chip was dropped while aligned");
    spi_write(REG_STATUS, 16'h007f);
    check_status(7'h00, 1'b1, "STATUS at the end");
  endtask

  // STROBE TEST
  // Extra strobes whose tags fall in chips 0 and 1 of system time must neither raise
  // STROBE_ERR nor move time, so the case's symbols still match. Spacing of nine sample
  // cycles walks the strobe over all four bytes of a group, and the trains at shifts 0 and
  // 4 tag every group of chip 1.
  task automatic add_strobe_train(input int shift);
    int first_line;
    int aligning_group;
    int line;
    first_line = int'(strobe_mem[0]);
    aligning_group = tagged_group(first_line);
    case_extra_strobes.delete();
    line = first_line + 13 + shift;
    while (tagged_group(line) - aligning_group < 16) begin
      case_extra_strobes[line] = 4;
      line += 9;
    end
    note($sformatf("strobe train of %0d strobes from case line %0d", case_extra_strobes.size(), first_line + 13 + shift));
  endtask

  task automatic test_strobe();
    logic [15:0] value;
    load_case("restart");
    power_on();
    spi_write(REG_IRQ_MASK, 16'(1 << STROBE_ERR));

    // strobe train after alignment
    add_strobe_train(0);
    replay_case(1'b1);
    #(12.0 * chip_ns());
    check_status(7'h00, 1'b1, "STATUS after the strobe train");
    check_irq(1'b0, "irq after the strobe train");
    spi_read(REG_SYSTIME, value);
    check_count++;
    if (value < 8 || value > 22)
      fail($sformatf("SYSTIME %0d some 17 chips after alignment", value));
    wait_symbols(3 * PERIOD_BYTES + 1, 1200.0);
    check_running(1'b1, "fingers while aligned");

    // RESYNC with symbols in the FIFO: fingers stop, outputs drain, the next tag aligns
    wait_until(period_due(4 * PERIOD_BYTES) + 4.0 * sample_ns() - 63.0 * spi_half_ns - 10.0 * period_ns);
    draining = 1'b1;
    spi_write(REG_CTRL, CTRL_RESYNC);
    #(10.0 * period_ns + 4.0 * sample_ns());
    out_mode = OUT_QUIET;
    draining = 1'b0;
    check_running(1'b0, "fingers after RESYNC");
    check_status(7'h00, 1'b0, "STATUS after RESYNC");
    spi_expect(REG_CTRL, 16'h0000, "CTRL after RESYNC");
    #(12.0 * chip_ns());
    check_status(7'h00, 1'b0, "STATUS 12 chips after RESYNC without a strobe");

    // a strobe moved by two chips: STROBE_ERR and irq, and time stays. It tags the last
    // group of chip 2, which comes after the write of chip 0 in any design that meets the
    // two-chip limit of smp_buf.
    case_extra_strobes.delete();
    case_extra_strobes[4 * (tagged_group(int'(strobe_mem[0])) + 23) - 3] = 4;
    replay_case(1'b0);
    #(8.0 * chip_ns());
    check_status(7'(1 << STROBE_ERR), 1'b1, "STATUS after a strobe two chips late");
    check_irq(1'b1, "irq after a strobe two chips late");
    spi_write(REG_STATUS, 16'(1 << STROBE_ERR));
    check_irq(1'b0, "irq after clearing STROBE_ERR");

    // a strobe far from the period start, once symbols flow
    wait_symbols(1 * PERIOD_BYTES + 1, 1200.0);
    strobe_in(5, 8);
    #(4.0 * chip_ns());
    check_status(7'(1 << STROBE_ERR), 1'b1, "STATUS after a strobe in mid half slot");
    spi_write(REG_STATUS, 16'(1 << STROBE_ERR));

    // a CTRL write with no action bit set leaves the alignment alone
    spi_write(REG_CTRL, 16'h0000);
    check_status(7'h00, 1'b1, "STATUS after a write of 0 to CTRL");
    wait_symbols((50 + 47) * PERIOD_BYTES + 1, 2800.0);
    wait_fb(1, 100.0);

    // datapath reset in the last bursts, after one feedback word has crossed: idle and
    // quiet until the next strobe aligns
    wait_until(period_due((50 + 48) * PERIOD_BYTES) + 6.0 * sample_ns() - 63.0 * spi_half_ns - 10.0 * period_ns);
    pulse_ctrl(CTRL_DP_RESET);
    check_status(7'h00, 1'b0, "STATUS after the datapath reset");
    write_case_regs();
    #(20.0 * chip_ns());
    check_status(7'h00, 1'b0, "STATUS 20 chips after the datapath reset without a strobe");
    check_running(1'b0, "fingers before the strobe that follows the datapath reset");
    add_strobe_train(4);
    replay_case(1'b0);
    #(12.0 * chip_ns());
    check_status(7'h00, 1'b1, "STATUS after the second strobe train");
    wait_symbols(3 * PERIOD_BYTES, 1200.0);
    check_running(1'b1, "fingers after the datapath reset and the strobe");
    check_irq(1'b0, "irq at the end");
  endtask

  // STROBE ACROSS A RESET
  // The strobe rises while a reset holds the chip and falls some sample cycles after the
  // reset ends. That is no edge, so the chip stays armed until the next rising edge, and
  // system time counts from that one.
  task automatic test_strobe_reset();
    int highs [4] = '{2, 6, 12, 23};
    string kinds [3] = '{"rst_n", "SMP_RESET", "DP_RESET"};
    logic [15:0] value;
    power_on();
    start_filler();
    foreach (kinds[j]) begin
      foreach (highs[i]) begin
        wait_samples(8);
        note($sformatf("strobe high across the end of %0s, falling %0d cycles after it", kinds[j], highs[i]));
        fork
          case (kinds[j])
            "rst_n": pulse_rst_n(200.0);
            "SMP_RESET": pulse_ctrl(CTRL_SMP_RESET);
            default: pulse_ctrl(CTRL_DP_RESET);
          endcase
          begin
            if (kinds[j] == "rst_n")
              #(50.0);
            else
              wait (sample_reset_window || core_reset_window);
            slot_strobe = 1'b1;
          end
        join
        wait_samples(highs[i]);
        slot_strobe = 1'b0;
        if (stream == STREAM_IDLE)
          start_filler();
        #(6.0 * chip_ns());
        spi_expect(REG_STATUS, 16'h0200, $sformatf("STATUS after %0s with the strobe high %0d cycles past its end", kinds[j],
                                                   highs[i]));
        #(20.0 * chip_ns());
        spi_expect(REG_STATUS, 16'h0200, $sformatf("STATUS 30 chips after %0s with the strobe high %0d cycles past its end",
                                                   kinds[j], highs[i]));
        strobe_in(2 + $urandom_range(0, 3), 4);
        #(3.0 * chip_ns());
        spi_read(REG_SYSTIME, value);
        check_count++;
        if (value < 1 || value > 8)
          fail($sformatf("SYSTIME %0d some 5 chips after the strobe that follows %0s (strobe high %0d cycles past its end)",
                         value, kinds[j], highs[i]));
        spi_expect(REG_STATUS, 16'h0100, $sformatf("STATUS after the strobe that follows %0s (strobe high %0d cycles past its end)",
                                                   kinds[j], highs[i]));
        spi_write(REG_STATUS, 16'h007f);
      end
    end
  endtask

  // REASSIGN TEST
  // Each write of reassign.hex must land while wr_chip is inside its span, or the commit
  // takes effect at another start event than the model's. The write is aimed at the middle
  // of the span by SYSTIME polling, and a SYSTIME read after the frame bounds its landing.
  localparam int MAX_MOVES = 64;

  logic [63:0] move_mem [0:MAX_MOVES-1];
  int          move_lines = 0;

  // Items are counted up to the first one with bit 63 set, because Verilator has no X to mark
  // the end of the file.
  task automatic load_moves(input string name);
    foreach (move_mem[i])
      move_mem[i] = '1;
    $readmemh({CASES, name, "/reassign.hex"}, move_mem);
    move_lines = 0;
    while (move_lines < MAX_MOVES && !move_mem[move_lines][63])
      move_lines++;
    if (move_lines == 0) begin
      fail({"no mid-run writes in ", CASES, name, "/reassign.hex"});
      finish_run();
    end
    note($sformatf("case %0s: %0d mid-run writes", name, move_lines));
  endtask

  // CHIP TIMES
  // Items with bit 31 set must land inside one chip, closer than SYSTIME polling can aim.
  // Their last SPI edge is placed from measured chip times: chip_zero_time is the time from
  // which a SYSTIME read would show 0, so a read shows c from chip_zero_time + c chips on.
  // A write lands about as long after its last edge as a read samples after its address.
  task automatic read_systime_at(input real when, output int value, output real sampled);
    logic [15:0] data;
    wait (!spi_busy);
    wait_until(spi_free_at);
    wait_until(when - 15.0 * spi_half_ns);
    spi_read(REG_SYSTIME, data);
    value = int'(data[14:0]);
    sampled = spi_address_time;
  endtask

  // Halve the window of the next wr_chip change nine times, to a fiftieth of a chip.
  task automatic measure_chips();
    int base_value;
    real base_time;
    int value;
    real sampled;
    real low;
    real high;
    real middle;
    int chips;
    read_systime_at(0.0, base_value, base_time);
    low = 0.0;
    high = chip_ns();
    repeat (9) begin
      middle = (low + high) / 2.0;
      chips = int'((spi_free_at + 20.0 * spi_half_ns - base_time) / chip_ns()) + 1;
      read_systime_at(base_time + real'(chips) * chip_ns() + middle, value, sampled);
      if (value == base_value + chips + 1)
        high = middle;
      else if (value == base_value + chips)
        low = middle;
      else
        fail($sformatf("bench error: SYSTIME %0d where %0d or %0d was due", value, base_value + chips,
                       base_value + chips + 1));
    end
    chip_zero_time = base_time + (low + high) / 2.0 - real'(base_value + 1) * chip_ns();
    chips_measured = 1'b1;
    note($sformatf("chip 0 read from %0.3f us, within %0.1f ns", chip_zero_time / 1000.0, high - low));
  endtask

  task automatic precise_write(input int index);
    int chip;
    int value;
    real sampled;
    real last_edge;
    real check_at;
    int check_chip;
    chip = (int'(move_mem[index][62:48]) + int'(move_mem[index][46:32])) / 2;
    last_edge = chip_zero_time + (real'(chip) + 0.45) * chip_ns();
    wait (!spi_busy);
    if (last_edge - 63.0 * spi_half_ns < $realtime || last_edge - 63.0 * spi_half_ns < spi_free_at) begin
      fail($sformatf("bench error: the write of %04h to %02h for chip %0d comes too late", move_mem[index][15:0],
                     move_mem[index][22:16], chip));
      return;
    end
    wait_until(last_edge - 63.0 * spi_half_ns);
    spi_write(move_mem[index][22:16], move_mem[index][15:0]);
    note($sformatf("write of %04h to %02h placed in chip %0d", move_mem[index][15:0], move_mem[index][22:16], chip));

    // the chip times must still hold after the write, read in the middle of a chip
    check_chip = chip;
    check_at = chip_zero_time + (real'(chip) + 0.5) * chip_ns();
    while (check_at < spi_free_at + 20.0 * spi_half_ns) begin
      check_at += chip_ns();
      check_chip++;
    end
    read_systime_at(check_at, value, sampled);
    check_count++;
    if (value != check_chip)
      fail($sformatf("bench error: SYSTIME %0d at %0.3f us, %0d by the measured chip times", value, sampled / 1000.0,
                     check_chip));
  endtask

  task automatic make_moves();
    logic [15:0] systime;
    int first;
    int last;
    int aim;
    int systime_before;
    bit precise;
    precise = 1'b0;
    for (int i = 0; i < move_lines; i++)
      precise |= move_mem[i][31];
    spi_read(REG_SYSTIME, systime);
    if (precise) begin
      while (int'(systime[14:0]) < 16)
        spi_read(REG_SYSTIME, systime);
      measure_chips();
      spi_read(REG_SYSTIME, systime);
    end
    for (int i = 0; i < move_lines; i++) begin
      if (move_mem[i][31]) begin
        precise_write(i);
        spi_read(REG_SYSTIME, systime);
        continue;
      end
      first = int'(move_mem[i][62:48]);
      last = int'(move_mem[i][46:32]);
      aim = (first + last) / 2;

      // sleep to a few chips short of the aim, then poll
      if (int'(systime[14:0]) < aim - 8)
        #(real'(aim - 8 - int'(systime[14:0])) * chip_ns());
      while (int'(systime[14:0]) < aim)
        spi_read(REG_SYSTIME, systime);
      systime_before = int'(systime[14:0]);

      spi_write(move_mem[i][22:16], move_mem[i][15:0]);
      spi_read(REG_SYSTIME, systime);
      check_count++;
      if (int'(systime[14:0]) > last)
        fail($sformatf("write of %04h to %02h landed between wr_chip %0d and %0d, outside %0d to %0d",
                       move_mem[i][15:0], move_mem[i][22:16], systime_before, systime[14:0], first, last));
      else
        note($sformatf("write of %04h to %02h landed between wr_chip %0d and %0d", move_mem[i][15:0],
                       move_mem[i][22:16], systime_before, systime[14:0]));
    end
  endtask

  task automatic test_moves(input string name);
    logic [15:0] value;
    load_case(name);
    load_moves(name);
    if (rst_rise_time > 0.0)
      pulse_rst_n(1000.0, 1'b0);
    else
      power_on();
    write_case_regs();
    restart_check();
    start_case(STREAM_IDLE);
    fork
      make_moves();
      begin
        wait (stream != STREAM_CASE);
        wait_symbols(sym_lines, 2048.0);
        wait_fb(fb_lines, 2048.0);
      end
    join

    check_status(status_expected, 1'b1, $sformatf("STATUS at the end of case %0s", name));
    check_fstat();
    if (marker_time.size() != hslots_expected)
      fail($sformatf("%0d half-slot markers in case %0s, %0d expected", marker_time.size(), name, hslots_expected));
    spi_read(REG_DRC_LAST, value);
    expect_equal(value[3:0], fb_mem[fb_lines - 1][19:16], "DRC_LAST after the last feedback word");
  endtask

  // HISTORY TEST
  // The saturation case runs into half slot 2, where every stream holds two history bursts
  // of strong pilots, and RESYNC drops the alignment. The history case has the same setup
  // and pilots of the opposite sign, and replays without a register write, so no commit
  // marks its first reports. Only the clear of the history counts on the loss of alignment
  // keeps the old bursts out of its estimates.
  task automatic test_history();
    logic [23:0] setup [$];
    logic [15:0] value;
    load_case("saturate");
    for (int i = 0; i < reg_lines; i++)
      setup.push_back(regs_mem[i]);
    power_on();
    write_case_regs();
    restart_check();
    start_case(STREAM_FILL);
    wait_fb(1, 2800.0);
    wait_symbols((2 * 50 + 39) * PERIOD_BYTES + 1, 1200.0);
    check_fstat();

    // RESYNC a few bytes into period 40 of half slot 2
    wait_until(period_due((2 * 50 + 40) * PERIOD_BYTES) + 4.0 * sample_ns() - 63.0 * spi_half_ns - 10.0 * period_ns);
    draining = 1'b1;
    spi_write(REG_CTRL, CTRL_RESYNC);
    #(10.0 * period_ns + 4.0 * sample_ns());
    out_mode = OUT_QUIET;
    draining = 1'b0;
    check_running(1'b0, "fingers after RESYNC");
    check_status(replay_status(), 1'b0, "STATUS after RESYNC");
    stop_stream();

    load_case("history");
    if (reg_lines != setup.size())
      fail("bench error: the history and saturation cases differ in their setup");
    for (int i = 0; i < reg_lines && i < setup.size(); i++)
      if (regs_mem[i] !== setup[i])
        fail($sformatf("bench error: setup write %0d is %06h in the history case, %06h in the saturation case", i,
                       regs_mem[i], setup[i]));
    replay_case(1'b0);
    wait (stream != STREAM_CASE);
    wait_symbols(sym_lines, 2048.0);
    wait_fb(fb_lines, 2048.0);

    check_status(replay_status(), 1'b1, "STATUS at the end of the history case");
    check_fstat();
    if (marker_time.size() != hslots_expected)
      fail($sformatf("%0d half-slot markers in the history case, %0d expected", marker_time.size(), hslots_expected));
    spi_read(REG_DRC_LAST, value);
    expect_equal(value[3:0], fb_mem[fb_lines - 1][19:16], "DRC_LAST after the last feedback word");
  endtask

  // TEST MODE TEST
  // With test_mode high both clock muxes pass clk_core, so the sample receiver must take
  // bytes from clk_core while clk_sample stands still. SPI is gated off in this mode, so
  // the receiver's FRAME_ERR is seen on irq and read back after the return to func mode.
  // A shift loads every register from its chain, so no state is expected after one: the
  // control outputs must stay known, and rst_n must start the chip as from power-up.
  bit known_watch = 1'b0;
  int known_cycles = 0;

  always @(negedge clk_core) begin
    if (known_watch) begin
      known_cycles++;
      if ($isunknown({sym_valid, sym_hslot, fb_strobe, fb_rpc, fb_drc, irq, spi_miso}))
        fail($sformatf("control output unknown: sym_valid %b sym_hslot %b fb_strobe %b fb_rpc %b fb_drc %b irq %b spi_miso %b",
                       sym_valid, sym_hslot, fb_strobe, fb_rpc, fb_drc, irq, spi_miso));
    end
  end

  task automatic drive_core_bytes(input int count, input bit framed);
    repeat (count) begin
      @(posedge clk_core);
      #(1.0);
      smp_frame = framed;
      smp_data = 8'($urandom);
    end
  endtask

  // The mode pins change while clk_core is low and clk_sample is held low, so neither
  // clock mux makes an edge of its own.
  task automatic set_mode(input bit test, input bit shift);
    @(negedge clk_core);
    #(1.0);
    test_mode = test;
    scan_en = shift;
  endtask

  task automatic enter_test_mode();
    out_mode = OUT_IGNORE;
    sample_clock_hold = 1'b1;
    #(2.0 * sample_ns());
    set_mode(1'b1, 1'b0);
    stop_stream();
  endtask

  task automatic leave_test_mode();
    set_mode(1'b0, 1'b0);
    smp_frame = 1'b0;
    smp_data = 8'h00;
    #(2.0 * sample_ns());
    sample_clock_hold = 1'b0;
  endtask

  task automatic test_modes();
    logic [15:0] value;
    int shift_cycles;
    power_on();
    spi_write(REG_IRQ_MASK, 16'(1 << FRAME_ERR));
    start_filler();
    #(4.0 * chip_ns());
    stop_stream();
    spi_write(REG_STATUS, 16'h007f);
    spi_read(REG_STATUS, value);
    expect_equal(value[FRAME_ERR], 1'b0, "FRAME_ERR before test mode");
    check_irq(1'b0, "irq before test mode");

    // capture on clk_core with misplaced smp_frame bytes
    enter_test_mode();
    known_watch = 1'b1;
    drive_core_bytes(64, 1'b0);
    check_count++;
    if (sym_valid !== 1'b0 || fb_strobe !== 1'b0)
      fail($sformatf("outputs of an unaligned chip in test mode: sym_valid %b fb_strobe %b", sym_valid, fb_strobe));
    drive_core_bytes(16, 1'b1);
    drive_core_bytes(8, 1'b0);
    check_irq(1'b1, "irq after misplaced smp_frame bytes on clk_core in test mode");

    // back to func mode with no shift
    leave_test_mode();
    wait_samples(8);
    check_irq(1'b1, "irq after the return to func mode");
    out_mode = OUT_QUIET;
    spi_read(REG_STATUS, value);
    expect_equal(value[FRAME_ERR], 1'b1, "FRAME_ERR raised in test mode, read after the return to func mode");
    spi_write(REG_STATUS, 16'(1 << FRAME_ERR));
    spi_read(REG_STATUS, value);
    expect_equal(value[FRAME_ERR], 1'b0, "FRAME_ERR after a write of 1");
    check_irq(1'b0, "irq after clearing FRAME_ERR");

    // second entry in mid-traffic, a few bytes into a symbol burst, then a shift of random
    // chain data on smp_data[3:0] between capture cycles
    load_case("restart");
    replay_case(1'b1);
    wait_symbols(PERIOD_BYTES + 8, 1200.0);
    enter_test_mode();
    drive_core_bytes(8, 1'b0);
    shift_cycles = $urandom_range(64, 256);
    set_mode(1'b1, 1'b1);
    drive_core_bytes(shift_cycles, 1'b0);
    set_mode(1'b1, 1'b0);
    drive_core_bytes(8, 1'b0);
    note($sformatf("%0d shift cycles in test mode, entered after %0d symbol bytes", shift_cycles, sym_next));
    leave_test_mode();
    wait_samples(8);

    // func mode after rst_n at its minimum: every register the case wrote, IRQ_MASK and
    // STATUS at their reset values, then the case again from its aligning tag
    pulse_rst_n(200.0);
    spi_expect(REG_STATUS, reset_value(REG_STATUS), "STATUS after the reset that follows a shift");
    spi_expect(REG_IRQ_MASK, reset_value(REG_IRQ_MASK), "IRQ_MASK after the reset that follows a shift");
    spi_expect(REG_CTRL, reset_value(REG_CTRL), "CTRL after the reset that follows a shift");
    foreach (case_reg_value[address])
      spi_expect(address, reset_value(address), "register written before the shift, after the reset");
    replay_case(1'b1);
    #(12.0 * chip_ns());
    check_status(7'h00, 1'b1, "STATUS after the strobe that follows the shift and the reset");
    wait_symbols(4 * PERIOD_BYTES, 1200.0);
    check_running(1'b1, "fingers after the shift and the reset");
    check_count++;
    if (known_cycles < shift_cycles)
      fail($sformatf("control outputs watched in only %0d clk_core cycles", known_cycles));
    note($sformatf("control outputs known in %0d clk_core cycles from the first entry into test mode", known_cycles));
  endtask

  // RUN CONTROL
  function automatic void finish_run();
    finished = 1'b1;
    if (sym_mismatches > 0)
      $display("BENCH FAIL %0s: %0d symbol bytes differ in all", test_name, sym_mismatches);
    if (burst_faults > 0)
      $display("BENCH FAIL %0s: %0d symbol bursts out of place in all", test_name, burst_faults);
    $display("%0s: %0d checks, %0d failures, %0.1f us simulated", test_name, check_count, error_count,
             $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0s", test_name);
    $finish;
  endfunction

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
      finish_run();
    end
  end

  // A run names one test or several, separated by commas, which run in turn.
  task automatic run_test(input string name);
    period_gaps_checked = 1'b1;
    case (name)
      "workload": test_workload();
      "colocated": test_workload("colocated");
      "resets": test_resets();
      "spi": test_spi();
      "frame": test_frame();
      "strobe": test_strobe();
      "reassign": test_moves("reassign");
      "drc": test_workload("drc_edge");
      "modes": test_modes();
      "assign": test_moves("assign");
      "history": test_history();
      "filter": begin
        test_workload("sinr");
        test_workload("rpc");
      end
      "far", "lag_zero", "lag_max": test_workload({"decision_", name});
      "rejoin": test_moves("decision_rejoin");
      "qcode": test_workload("qcode");
      "strobe_reset": test_strobe_reset();
      "lag": begin
        period_gaps_checked = 1'b0;
        test_moves("lag");
      end
      "late_report": test_moves("late_report");
      "fctl": test_moves("fctl");
      "quiet": test_workload("quiet");
      "frame_gap": test_workload("frame_gap");
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Each run meets the clocks at its own phase, and its watchdog allows about twice its length.
  function automatic void test_settings(input string name, output real phase, output real watchdog);
    case (name)
      "colocated": begin phase = 0.06; watchdog = 8000.0; end
      "resets": begin phase = 0.71; watchdog = 10000.0; end
      "spi": begin phase = 0.16; watchdog = 5000.0; end
      "frame": begin phase = 0.53; watchdog = 1000.0; end
      "strobe": begin phase = 0.88; watchdog = 8000.0; end
      "reassign": begin phase = 0.47; watchdog = 8000.0; end
      "drc": begin phase = 0.62; watchdog = 5000.0; end
      "modes": begin phase = 0.25; watchdog = 3000.0; end
      "assign": begin phase = 0.41; watchdog = 10000.0; end
      "history": begin phase = 0.79; watchdog = 14000.0; end
      "filter": begin phase = 0.12; watchdog = 16000.0; end
      "far": begin phase = 0.57; watchdog = 8000.0; end
      "lag_zero": begin phase = 0.93; watchdog = 8000.0; end
      "lag_max": begin phase = 0.29; watchdog = 8000.0; end
      "rejoin": begin phase = 0.66; watchdog = 12000.0; end
      "qcode": begin phase = 0.44; watchdog = 5000.0; end
      "strobe_reset": begin phase = 0.21; watchdog = 3000.0; end
      "lag": begin phase = 0.58; watchdog = 6000.0; end
      "late_report": begin phase = 0.37; watchdog = 8000.0; end
      "fctl": begin phase = 0.74; watchdog = 10000.0; end
      "quiet": begin phase = 0.83; watchdog = 5000.0; end
      "frame_gap": begin phase = 0.09; watchdog = 8000.0; end
      default: begin phase = 0.34; watchdog = 16000.0; end
    endcase
  endfunction

  initial begin : main
    string names [$];
    real phase_fraction;
    real phase;
    real watchdog;
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));

    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    watchdog_us = 0.0;
    foreach (names[i]) begin
      test_settings(names[i], phase, watchdog);
      if (i == 0)
        phase_fraction = phase;
      watchdog_us += watchdog;
    end
    void'($value$plusargs("phase=%f", phase_fraction));
    sample_phase_ns = phase_fraction * period_ns;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    settings_ready = 1'b1;
    note($sformatf("test %0s, clk_core %0.3f ns, clk_sample %0.3f ns rising %0.3f ns after clk_core, FINGERS %0d, seed %0d",
                   test_name, period_ns, sample_ns(), sample_phase_ns, FINGERS, seed));
    foreach (names[i])
      run_test(names[i]);
    finish_run();
  end

endmodule
