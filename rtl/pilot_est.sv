// Pilot estimator that filters each stream's pilot bursts into a channel weight and SINR terms.
module pilot_est
  import fld_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   aligned,

  input  logic                   pil_valid,
  input  logic [4:0]             pil_stream,
  input  logic [SECTOR_W-1:0]    pil_sector,
  /* verilator lint_off UNUSEDSIGNAL */       // only the parity of the half slot is used
  input  logic [4:0]             pil_hslot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   pil_first,
  input  logic [15:0]            pil_sum_i,
  input  logic [15:0]            pil_sum_q,
  input  logic [15:0]            pil_diff_i,
  input  logic [15:0]            pil_diff_q,

  input  logic [4:0]             weight_stream,
  output logic [7:0]             weight_i,         // E, the weight is conj(E)
  output logic [7:0]             weight_q,

  input  logic                   decide,
  input  logic                   sum_fetch,        // pulse
  input  logic [SECTOR_W-1:0]    sum_sector,
  output logic                   sum_valid,
  output logic [28:0]            sum_signal,
  output logic [28:0]            sum_noise,
  output logic                   sum_active
);

  // RAM MAP
  // Word {s, 0}: previous P in [31:0], the burst before it in [63:32].
  // Word {s, 1}: previous Dp in [31:0], history count in [33:32], |Dp|16 of the report
  // before it in [57:34] and the sector in [60:58].
  // Word 32 + s: N of the stored report in [23:0] and its S in [47:24].
  // Word 48 + j: sums of sector j over the streams whose latest report is of the second
  // half slot of the slot, S in [28:0], N in [57:29], member count in [62:58].
  // Streams 16 and up would need words 32 to 47, so this map serves up to 8 fingers.
  localparam logic [5:0] SECTOR_BASE = 6'd48;

  if (STREAMS > 16) begin : g_stream_limit
    $error("pilot_est: the three-burst RAM map serves at most 8 fingers");
  end

  // REPORT CAPTURE
  // Reports must come at least 32 cycles apart. That covers a report (19 steps) queued
  // behind a sector fetch, so one register holds the waiting report.
  logic                report_pending;
  logic [4:0]          report_stream;
  logic [SECTOR_W-1:0] report_sector;
  logic                report_odd;
  logic                report_first;
  logic                counted;                   // stored report is in the sector sums
  logic [STREAMS-1:0]  counted_flags;
  logic [15:0]         sum_i;
  logic [15:0]         sum_q;
  logic [15:0]         diff_i;
  logic [15:0]         diff_q;
  logic                report_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_stream <= '0;
      report_sector <= '0;
      report_odd <= 1'b0;
      report_first <= 1'b0;
      counted <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      diff_i <= '0;
      diff_q <= '0;
    end else if (!aligned) begin
      report_pending <= 1'b0;
    end else if (pil_valid) begin
      report_pending <= 1'b1;
      report_stream <= pil_stream;
      report_sector <= pil_sector;
      report_odd <= pil_hslot[0];
      report_first <= pil_first;
      counted <= counted_flags[$clog2(STREAMS)'(pil_stream)];
      sum_i <= pil_sum_i;
      sum_q <= pil_sum_q;
      diff_i <= pil_diff_i;
      diff_q <= pil_diff_q;
    end else if (report_done) begin
      report_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    assert (!(pil_valid && aligned && report_pending));
  end

  // JOB SELECTION
  // The sweep clears every word, and with it the history counts and the sector sums, after
  // a reset or a loss of alignment.
  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_REPORT,
    JOB_FETCH,
    JOB_SWEEP
  } job_t;

  job_t                job;
  logic [5:0]          step;
  logic                fetch_pending;
  logic [SECTOR_W-1:0] fetch_sector;
  logic                was_aligned;

  assign report_done = (job == JOB_REPORT) && (step == 6'd18);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_SWEEP;
      step <= '0;
      fetch_pending <= 1'b0;
      fetch_sector <= '0;
      was_aligned <= 1'b0;
    end else begin
      was_aligned <= aligned;
      if (sum_fetch) begin
        fetch_pending <= 1'b1;
        fetch_sector <= sum_sector;
      end
      if (was_aligned && !aligned) begin
        job <= JOB_SWEEP;
        step <= '0;
        fetch_pending <= 1'b0;
      end else begin
        case (job)
          JOB_IDLE: begin
            step <= '0;
            if (report_pending) begin
              job <= JOB_REPORT;
            end else if (fetch_pending) begin
              job <= JOB_FETCH;
              fetch_pending <= 1'b0;
            end
          end
          JOB_REPORT: begin
            step <= step + 6'd1;
            if (step == 6'd18) begin
              job <= JOB_IDLE;
            end
          end
          JOB_FETCH: begin
            step <= step + 6'd1;
            if (step == 6'd3) begin
              job <= JOB_IDLE;
            end
          end
          default: begin
            step <= step + 6'd1;
            if (step == 6'd63) begin
              job <= JOB_IDLE;
            end
          end
        endcase
      end
    end
  end

  // HISTORY FIELDS
  // A read issued in step n lands in ram_q in step n + 3.
  logic [63:0]         ram_q;
  logic [1:0]          count;                     // history count of the stored report
  logic [23:0]         noise_old;                 // |Dp|16 two reports back, then N of the stored report
  logic [SECTOR_W-1:0] sector_old;
  logic [11:0]         diff_old_q;
  logic [1:0]          count_used;

  assign count_used = report_first ? 2'd0 : count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      noise_old <= '0;
      sector_old <= '0;
      diff_old_q <= '0;
    end else if (job == JOB_REPORT) begin
      if (step == 6'd3) begin
        count <= ram_q[33:32];
        noise_old <= ram_q[57:34];
        sector_old <= ram_q[60:58];
        diff_old_q <= ram_q[31:20];
      end
      if (step == 6'd14) begin
        noise_old <= ram_q[23:0];
      end
    end
  end

  // FILTERED PILOT
  // ram_q holds word {s, 0} from step 4 until the sector read of step 10 returns. F =
  // floor(A / 4), of which only floor(F / 16) = floor(A / 64) is kept for S.
  logic [11:0] filter_i;
  logic [11:0] filter_q;


  // SQUARES
  // One squarer serves three pairs in turn: Dp (|Dp|16, kept in noise), the stored Dp
  // (|Dp|16 of the report before, left in pair for word {s, 1}) and F (S). The stored Dp is
  // taken from registers, so ram_q reaches square_in only through the filter, which the
  // constraints time over two cycles like the weights. The stored report's
  // S and N come back from word 32 + s for the sector sums.
  logic signed [11:0] square_in;
  logic [22:0]        square_out;
  logic [24:0]        pair;
  logic [23:0]        noise;                   // |Dp|16 from step 6, N from step 11
  logic [23:0]        signal;                  // stored Dp I from step 4, S from step 13
  logic [24:0]        pair_base;
  logic [24:0]        pair_addend;
  logic [23:0]        noise_next;

  // N = (w0 |Dp|16 + w1 |Dpprev|16 + w2 |Dpprev2|16) / 4 with the weights of F, summed in
  // pair in steps 8 and 9 onto |Dpprev|16. The sum stays below 2^25, since no part of Dp
  // exceeds 24,384 in magnitude.
  always_comb begin
    pair_base = pair;
    pair_addend = 25'(square_out);
    if ((job == JOB_REPORT) && (step == 6'd8)) begin
      if (count_used == 2'd0) begin
        pair_base = '0;
      end
      pair_addend = (count_used == 2'd2) ? 25'(noise) << 1 : 25'(noise);
    end
    if ((job == JOB_REPORT) && (step == 6'd9)) begin
      pair_addend = (count_used == 2'd2) ? 25'(noise_old) : '0;
    end
    case (count_used)
      2'd0: noise_next = pair[23:0];
      2'd1: noise_next = pair[24:1];
      default: noise_next = 24'(pair[24:2]);
    endcase
  end

  // The square is summed from the upper triangle of the magnitude's partial products,
  // about half the cells of a general multiplier.
  logic [11:0] magnitude;
  logic [23:0] square_rows [12];
  logic [23:0] square;

  always_comb begin
    magnitude = square_in[11] ? 12'(-square_in) : 12'(square_in);
    for (int i = 0; i < 12; i++) begin
      square_rows[i] = '0;
      if (magnitude[i]) begin
        square_rows[i] = (24'(magnitude >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i));
      end
    end
    square = '0;
    for (int i = 0; i < 12; i++) begin
      square = square + square_rows[i];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      square_in <= '0;
      square_out <= '0;
      pair <= '0;
      noise <= '0;
      signal <= '0;
    end else begin
      square_out <= square[22:0];
      case (step)
        6'd0: square_in <= diff_i[15:4];
        6'd1: square_in <= diff_q[15:4];
        6'd4: square_in <= diff_old_q;
        6'd5: square_in <= signal[11:0];
        6'd8: square_in <= filter_i;
        6'd9: square_in <= filter_q;
        default: square_in <= '0;
      endcase
      if ((job == JOB_REPORT) && (step == 6'd14)) begin
        pair <= 25'(ram_q[47:24]);
      end else if ((step == 6'd2) || (step == 6'd6) || (step == 6'd10)) begin
        pair <= 25'(square_out);
      end else begin
        pair <= pair_base + pair_addend;
      end
      if (job == JOB_REPORT) begin
        if (step == 6'd3) begin
          signal <= 24'(ram_q[15:4]);
        end
        if (step == 6'd5) begin
          noise <= pair[23:0];
        end
        if (step == 6'd10) begin
          noise <= noise_next;
        end
        if (step == 6'd12) begin
          signal <= pair[23:0];
        end
      end
    end
  end

  // WEIGHTS
  // A = w0 P + w1 Pprev + w2 Pprev2 per part, with (w0, w1, w2) = (4, 0, 0), (2, 2, 0) or
  // (2, 1, 1) by count, and E = sat8(floor(A / 512)) is kept per stream for the combiner.
  logic [7:0] weight_store_i [STREAMS];
  logic [7:0] weight_store_q [STREAMS];
  logic [7:0] clip_i;
  logic [7:0] clip_q;

  logic [17:0] term_current_i;                 // w0 P
  logic [17:0] term_current_q;
  logic [17:0] term_previous_i;                // w1 Pprev
  logic [17:0] term_previous_q;
  logic [17:0] term_before_i;                  // w2 Pprev2
  logic [17:0] term_before_q;
  /* verilator lint_off UNUSEDSIGNAL */       // bits 5..0 of A only carry into F and E
  logic [17:0] accum_i;                        // A
  logic [17:0] accum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    term_current_i = 18'(signed'(sum_i)) <<< 1;
    term_current_q = 18'(signed'(sum_q)) <<< 1;
    term_previous_i = '0;
    term_previous_q = '0;
    term_before_i = '0;
    term_before_q = '0;
    case (count_used)
      2'd0: begin
        term_current_i = 18'(signed'(sum_i)) <<< 2;
        term_current_q = 18'(signed'(sum_q)) <<< 2;
      end
      2'd1: begin
        term_previous_i = 18'(signed'(ram_q[15:0])) <<< 1;
        term_previous_q = 18'(signed'(ram_q[31:16])) <<< 1;
      end
      default: begin
        term_previous_i = 18'(signed'(ram_q[15:0]));
        term_previous_q = 18'(signed'(ram_q[31:16]));
        term_before_i = 18'(signed'(ram_q[47:32]));
        term_before_q = 18'(signed'(ram_q[63:48]));
      end
    endcase
    accum_i = term_current_i + term_previous_i + term_before_i;
    accum_q = term_current_q + term_previous_q + term_before_q;
  end

  assign filter_i = accum_i[17:6];
  assign filter_q = accum_q[17:6];

  always_comb begin
    clip_i = accum_i[16:9];
    if (accum_i[17] != accum_i[16]) begin
      clip_i = accum_i[17] ? 8'h80 : 8'h7F;
    end
    clip_q = accum_q[16:9];
    if (accum_q[17] != accum_q[16]) begin
      clip_q = accum_q[17] ? 8'h80 : 8'h7F;
    end
  end

`ifndef SYNTHESIS
  // TWO-CYCLE FILTER PATHS
  // The constraints time the adder tree into the weight stores and into square_in over two
  // cycles, since its operands hold from step 4 to the store at step 5 and to the squarer's
  // loads at steps 8 and 9. Simulation stops if they ever change in between.
  logic [63:0] ram_q_held;
  logic [1:0]  count_held;
  logic [15:0] sum_i_held;
  logic [15:0] sum_q_held;
  logic        report_first_held;

  always_ff @(posedge clk_core) begin
    ram_q_held <= ram_q;
    count_held <= count;
    sum_i_held <= sum_i;
    sum_q_held <= sum_q;
    report_first_held <= report_first;
    if ((job == JOB_REPORT) && (step >= 6'd5) && (step <= 6'd9)
        && ((ram_q != ram_q_held) || (count != count_held) || (sum_i != sum_i_held)
            || (sum_q != sum_q_held) || (report_first != report_first_held))) begin
      $fatal(1, "pilot_est: a filter operand changed between steps 4 and 9");
    end
  end
`endif

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        weight_store_i[s] <= '0;
        weight_store_q[s] <= '0;
      end
    end else if ((job == JOB_REPORT) && (step == 6'd5)) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (32'(report_stream) == s) begin
          weight_store_i[s] <= clip_i;
          weight_store_q[s] <= clip_q;
        end
      end
    end
  end

  always_comb begin
    weight_i = '0;
    weight_q = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (32'(weight_stream) == s) begin
        weight_i = weight_store_i[s];
        weight_q = weight_store_q[s];
      end
    end
  end

  // COUNTED FLAGS
  // A stream is counted from its report of the second half slot until the decision or
  // its next report. The flag is read and set when the report arrives, so a report that
  // waits behind another job still meets the decision in arrival order.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      counted_flags <= '0;
    end else if (!aligned) begin
      counted_flags <= '0;
    end else begin
      if (decide) begin
        counted_flags <= '0;
      end
      if (pil_valid) begin
        counted_flags[$clog2(STREAMS)'(pil_stream)] <= pil_hslot[0];
      end
    end
  end

  // SECTOR SUM UPDATE
  // The report's own terms are added in step 13, the stored report's taken back in step 17
  // with the S and N that word 32 + s returned in step 14.
  logic [28:0] sector_signal;
  logic [28:0] sector_noise;
  logic [4:0]  sector_members;

  always_comb begin
    if (step == 6'd17) begin
      sector_signal = ram_q[28:0] - 29'(pair);
      sector_noise = ram_q[57:29] - 29'(noise_old);
      sector_members = ram_q[62:58] - 5'd1;
    end else begin
      sector_signal = ram_q[28:0] + 29'(signal);
      sector_noise = ram_q[57:29] + 29'(noise);
      sector_members = ram_q[62:58] + 5'd1;
    end
  end

  // RAM PORT
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [5:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;
  logic [1:0]  count_next;

  assign count_next = (count_used == 2'd0) ? 2'd1 : 2'd2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_din <= '0;
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      case (job)
        JOB_REPORT: begin
          case (step)
            6'd0: begin
              ram_men <= 1'b1;
              ram_ren <= 1'b1;
              ram_addr <= {report_stream, 1'b1};
            end
            6'd1: begin
              ram_men <= 1'b1;
              ram_ren <= 1'b1;
              ram_addr <= {report_stream, 1'b0};
            end
            6'd8: begin
              ram_men <= 1'b1;
              ram_wen <= 1'b1;
              ram_addr <= {report_stream, 1'b1};
              ram_din <= {3'd0, report_sector, pair[23:0], count_next, diff_q, diff_i};
            end
            6'd9: begin
              ram_men <= 1'b1;
              ram_wen <= 1'b1;
              ram_addr <= {report_stream, 1'b0};
              ram_din <= {ram_q[31:0], sum_q, sum_i};
            end
            6'd10: begin
              ram_men <= report_odd;
              ram_ren <= report_odd;
              ram_addr <= SECTOR_BASE + 6'(report_sector);
            end
            6'd11: begin
              ram_men <= 1'b1;
              ram_ren <= 1'b1;
              ram_addr <= {1'b1, report_stream};
            end
            6'd13: begin
              ram_men <= report_odd;
              ram_wen <= report_odd;
              ram_addr <= SECTOR_BASE + 6'(report_sector);
              ram_din <= {1'b0, sector_members, sector_noise, sector_signal};
            end
            6'd14: begin
              ram_men <= counted;
              ram_ren <= counted;
              ram_addr <= SECTOR_BASE + 6'(sector_old);
            end
            6'd15: begin
              ram_men <= 1'b1;
              ram_wen <= 1'b1;
              ram_addr <= {1'b1, report_stream};
              ram_din <= {16'd0, signal, noise};
            end
            6'd17: begin
              ram_men <= counted;
              ram_wen <= counted;
              ram_addr <= SECTOR_BASE + 6'(sector_old);
              ram_din <= {1'b0, sector_members, sector_noise, sector_signal};
            end
            default: begin
            end
          endcase
        end
        JOB_FETCH: begin
          // The sums are read and cleared for the next slot.
          if (step == 6'd0) begin
            ram_men <= 1'b1;
            ram_ren <= 1'b1;
            ram_addr <= SECTOR_BASE + 6'(fetch_sector);
          end
          if (step == 6'd3) begin
            ram_men <= 1'b1;
            ram_wen <= 1'b1;
            ram_addr <= SECTOR_BASE + 6'(fetch_sector);
            ram_din <= '0;
          end
        end
        JOB_SWEEP: begin
          ram_men <= 1'b1;
          ram_wen <= 1'b1;
          ram_addr <= step;
          ram_din <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  sram_64x64 u_est_ram (
    .clk  (clk_core),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ram_q <= '0;
    end else begin
      ram_q <= ram_dout;
    end
  end

  // SECTOR FETCH
  // The fetched sums are valid in ram_q for the one cycle that sum_valid marks.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= (job == JOB_FETCH) && (step == 6'd2);
    end
  end

  assign sum_signal = ram_q[28:0];
  assign sum_noise = ram_q[57:29];
  assign sum_active = ram_q[62:58] != 5'd0;

endmodule
