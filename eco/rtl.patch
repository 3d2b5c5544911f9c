--- a/rtl/pilot_est.sv
+++ b/rtl/pilot_est.sv
@@ -33,13 +33,19 @@
 
   // RAM MAP
   // Word {s, 0}: previous P in [31:0], the burst before it in [63:32].
-  // Word {s, 1}: previous Dp in [31:0], history count in [33:32], N of that report in
-  // [57:34] and its sector in [60:58].
+  // Word {s, 1}: previous Dp in [31:0], history count in [33:32], |Dp|16 of the report
+  // before it in [57:34] and the sector in [60:58].
+  // Word 32 + s: N of the stored report in [23:0] and its S in [47:24].
   // Word 48 + j: sums of sector j over the streams whose latest report is of the second
-  // half slot of the slot, S in [28:0], N in [57:29], member count in [62:58]. These are
-  // the words of streams 24 to 31, which no rake size reaches.
+  // half slot of the slot, S in [28:0], N in [57:29], member count in [62:58].
+  // Words 32 to 47 belong to streams 16 to 23 in the frozen chip, so this map serves up to
+  // 8 fingers.
   localparam logic [5:0] SECTOR_BASE = 6'd48;
 
+  if (STREAMS > 16) begin : g_stream_limit
+    $error("pilot_est: the three-burst RAM map serves at most 8 fingers");
+  end
+
   // REPORT CAPTURE
   // Reports must come at least 32 cycles apart. That covers a report (19 steps) queued
   // behind a sector fetch, so one register holds the waiting report.
@@ -163,7 +169,7 @@
   // A read issued in step n lands in ram_q in step n + 3.
   logic [63:0]         ram_q;
   logic [1:0]          count;                     // history count of the stored report
-  logic [23:0]         noise_old;
+  logic [23:0]         noise_old;                 // |Dp|16 two reports back, then N of the stored report
   logic [SECTOR_W-1:0] sector_old;
   logic [11:0]         diff_old_q;
   logic [1:0]          count_used;
@@ -183,43 +189,55 @@
         sector_old <= ram_q[60:58];
         diff_old_q <= ram_q[31:20];
       end
+      if (step == 6'd14) begin
+        noise_old <= ram_q[23:0];
+      end
     end
   end
 
   // FILTERED PILOT
-  // ram_q holds word {s, 0} from step 4 until the sector read of step 10 returns. Only
-  // floor(F / 16) is kept, which also gives floor(F / 128) for the weight.
+  // ram_q holds word {s, 0} from step 4 until the sector read of step 10 returns. F =
+  // floor(A / 4), of which only floor(F / 16) = floor(A / 64) is kept for S.
   logic [11:0] filter_i;
   logic [11:0] filter_q;
-  logic [11:0] filter_before_i;
-  logic [11:0] filter_before_q;
 
-  always_comb begin
-    filter_i = sum_i[15:4];
-    filter_q = sum_q[15:4];
-    if (count_used != 2'd0) begin
-      filter_i = 12'((17'(signed'(sum_i)) + 17'(signed'(ram_q[15:0]))) >>> 5);
-      filter_q = 12'((17'(signed'(sum_q)) + 17'(signed'(ram_q[31:16]))) >>> 5);
-    end
-    filter_before_i = ram_q[15:4];
-    filter_before_q = ram_q[31:20];
-    if (count != 2'd1) begin
-      filter_before_i = 12'((17'(signed'(ram_q[15:0])) + 17'(signed'(ram_q[47:32]))) >>> 5);
-      filter_before_q = 12'((17'(signed'(ram_q[31:16])) + 17'(signed'(ram_q[63:48]))) >>> 5);
-    end
-  end
 
   // SQUARES
-  // One squarer serves four pairs in turn: Dp and the stored Dp (summed into 2N, or N
-  // without history), F (S) and the stored report's F (its S, which stays in pair).
+  // One squarer serves three pairs in turn: Dp (|Dp|16, kept in noise), the stored Dp
+  // (|Dp|16 of the report before, left in pair for word {s, 1}) and F (S). The stored Dp is
+  // taken from registers, so ram_q reaches square_in only through the filter, which the
+  // changed chip's constraints time over two cycles like the weights. The stored report's
+  // S and N come back from word 32 + s for the sector sums.
   logic signed [11:0] square_in;
   logic [22:0]        square_out;
   logic [24:0]        pair;
-  logic [23:0]        noise;                   // N
-  logic [23:0]        signal;                  // S
-  logic               history;
-
-  assign history = count_used != 2'd0;
+  logic [23:0]        noise;                   // |Dp|16 from step 6, N from step 11
+  logic [23:0]        signal;                  // stored Dp I from step 4, S from step 13
+  logic [24:0]        pair_base;
+  logic [24:0]        pair_addend;
+  logic [23:0]        noise_next;
+
+  // N = (w0 |Dp|16 + w1 |Dpprev|16 + w2 |Dpprev2|16) / 4 with the weights of F, summed in
+  // pair in steps 8 and 9 onto |Dpprev|16. The sum stays below 2^25, since no part of Dp
+  // exceeds 24,384 in magnitude.
+  always_comb begin
+    pair_base = pair;
+    pair_addend = 25'(square_out);
+    if ((job == JOB_REPORT) && (step == 6'd8)) begin
+      if (count_used == 2'd0) begin
+        pair_base = '0;
+      end
+      pair_addend = (count_used == 2'd2) ? 25'(noise) << 1 : 25'(noise);
+    end
+    if ((job == JOB_REPORT) && (step == 6'd9)) begin
+      pair_addend = (count_used == 2'd2) ? 25'(noise_old) : '0;
+    end
+    case (count_used)
+      2'd0: noise_next = pair[23:0];
+      2'd1: noise_next = pair[24:1];
+      default: noise_next = 24'(pair[24:2]);
+    endcase
+  end
 
   // The square is summed from the upper triangle of the magnitude's partial products,
   // about half the cells of a general multiplier.
@@ -253,24 +271,30 @@
       case (step)
         6'd0: square_in <= diff_i[15:4];
         6'd1: square_in <= diff_q[15:4];
-        6'd3: square_in <= history ? ram_q[15:4] : 12'd0;
-        6'd4: square_in <= history ? diff_old_q : 12'd0;
-        6'd5: square_in <= filter_i;
-        6'd6: square_in <= filter_q;
-        6'd7: square_in <= filter_before_i;
-        6'd8: square_in <= filter_before_q;
+        6'd4: square_in <= diff_old_q;
+        6'd5: square_in <= signal[11:0];
+        6'd8: square_in <= filter_i;
+        6'd9: square_in <= filter_q;
         default: square_in <= '0;
       endcase
-      if ((step == 6'd2) || (step == 6'd7) || (step == 6'd9)) begin
+      if ((job == JOB_REPORT) && (step == 6'd14)) begin
+        pair <= 25'(ram_q[47:24]);
+      end else if ((step == 6'd2) || (step == 6'd6) || (step == 6'd10)) begin
         pair <= 25'(square_out);
       end else begin
-        pair <= pair + 25'(square_out);
+        pair <= pair_base + pair_addend;
       end
       if (job == JOB_REPORT) begin
-        if (step == 6'd7) begin
-          noise <= history ? pair[24:1] : pair[23:0];
+        if (step == 6'd3) begin
+          signal <= 24'(ram_q[15:4]);
+        end
+        if (step == 6'd5) begin
+          noise <= pair[23:0];
+        end
+        if (step == 6'd10) begin
+          noise <= noise_next;
         end
-        if (step == 6'd9) begin
+        if (step == 6'd12) begin
           signal <= pair[23:0];
         end
       end
@@ -278,22 +302,90 @@
   end
 
   // WEIGHTS
-  // E = sat8(floor(F / 128)) per part, kept per stream for the combiner.
+  // A = w0 P + w1 Pprev + w2 Pprev2 per part, with (w0, w1, w2) = (4, 0, 0), (2, 2, 0) or
+  // (2, 1, 1) by count, and E = sat8(floor(A / 512)) is kept per stream for the combiner.
   logic [7:0] weight_store_i [STREAMS];
   logic [7:0] weight_store_q [STREAMS];
   logic [7:0] clip_i;
   logic [7:0] clip_q;
 
+  logic [17:0] term_current_i;                 // w0 P
+  logic [17:0] term_current_q;
+  logic [17:0] term_previous_i;                // w1 Pprev
+  logic [17:0] term_previous_q;
+  logic [17:0] term_before_i;                  // w2 Pprev2
+  logic [17:0] term_before_q;
+  /* verilator lint_off UNUSEDSIGNAL */       // bits 5..0 of A only carry into F and E
+  logic [17:0] accum_i;                        // A
+  logic [17:0] accum_q;
+  /* verilator lint_on UNUSEDSIGNAL */
+
   always_comb begin
-    clip_i = filter_i[10:3];
-    if (filter_i[11] != filter_i[10]) begin
-      clip_i = filter_i[11] ? 8'h80 : 8'h7F;
-    end
-    clip_q = filter_q[10:3];
-    if (filter_q[11] != filter_q[10]) begin
-      clip_q = filter_q[11] ? 8'h80 : 8'h7F;
+    term_current_i = 18'(signed'(sum_i)) <<< 1;
+    term_current_q = 18'(signed'(sum_q)) <<< 1;
+    term_previous_i = '0;
+    term_previous_q = '0;
+    term_before_i = '0;
+    term_before_q = '0;
+    case (count_used)
+      2'd0: begin
+        term_current_i = 18'(signed'(sum_i)) <<< 2;
+        term_current_q = 18'(signed'(sum_q)) <<< 2;
+      end
+      2'd1: begin
+        term_previous_i = 18'(signed'(ram_q[15:0])) <<< 1;
+        term_previous_q = 18'(signed'(ram_q[31:16])) <<< 1;
+      end
+      default: begin
+        term_previous_i = 18'(signed'(ram_q[15:0]));
+        term_previous_q = 18'(signed'(ram_q[31:16]));
+        term_before_i = 18'(signed'(ram_q[47:32]));
+        term_before_q = 18'(signed'(ram_q[63:48]));
+      end
+    endcase
+    accum_i = term_current_i + term_previous_i + term_before_i;
+    accum_q = term_current_q + term_previous_q + term_before_q;
+  end
+
+  assign filter_i = accum_i[17:6];
+  assign filter_q = accum_q[17:6];
+
+  always_comb begin
+    clip_i = accum_i[16:9];
+    if (accum_i[17] != accum_i[16]) begin
+      clip_i = accum_i[17] ? 8'h80 : 8'h7F;
+    end
+    clip_q = accum_q[16:9];
+    if (accum_q[17] != accum_q[16]) begin
+      clip_q = accum_q[17] ? 8'h80 : 8'h7F;
+    end
+  end
+
+`ifndef SYNTHESIS
+  // TWO-CYCLE FILTER PATHS
+  // The changed chip's constraints time the adder tree into the weight stores and into
+  // square_in over two cycles, since its operands hold from step 4 to the store at step 5
+  // and to the squarer's loads at steps 8 and 9. Simulation stops if they ever change in
+  // between.
+  logic [63:0] ram_q_held;
+  logic [1:0]  count_held;
+  logic [15:0] sum_i_held;
+  logic [15:0] sum_q_held;
+  logic        report_first_held;
+
+  always_ff @(posedge clk_core) begin
+    ram_q_held <= ram_q;
+    count_held <= count;
+    sum_i_held <= sum_i;
+    sum_q_held <= sum_q;
+    report_first_held <= report_first;
+    if ((job == JOB_REPORT) && (step >= 6'd5) && (step <= 6'd9)
+        && ((ram_q != ram_q_held) || (count != count_held) || (sum_i != sum_i_held)
+            || (sum_q != sum_q_held) || (report_first != report_first_held))) begin
+      $fatal(1, "pilot_est: a filter operand changed between steps 4 and 9");
     end
   end
+`endif
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
@@ -342,7 +434,8 @@
   end
 
   // SECTOR SUM UPDATE
-  // The report's own terms are added in step 13, the stored report's taken back in step 17.
+  // The report's own terms are added in step 13, the stored report's taken back in step 17
+  // with the S and N that word 32 + s returned in step 14.
   logic [28:0] sector_signal;
   logic [28:0] sector_noise;
   logic [4:0]  sector_members;
@@ -398,7 +491,7 @@
               ram_men <= 1'b1;
               ram_wen <= 1'b1;
               ram_addr <= {report_stream, 1'b1};
-              ram_din <= {3'd0, report_sector, noise, count_next, diff_q, diff_i};
+              ram_din <= {3'd0, report_sector, pair[23:0], count_next, diff_q, diff_i};
             end
             6'd9: begin
               ram_men <= 1'b1;
@@ -411,6 +504,11 @@
               ram_ren <= report_odd;
               ram_addr <= SECTOR_BASE + 6'(report_sector);
             end
+            6'd11: begin
+              ram_men <= 1'b1;
+              ram_ren <= 1'b1;
+              ram_addr <= {1'b1, report_stream};
+            end
             6'd13: begin
               ram_men <= report_odd;
               ram_wen <= report_odd;
@@ -422,6 +520,12 @@
               ram_ren <= counted;
               ram_addr <= SECTOR_BASE + 6'(sector_old);
             end
+            6'd15: begin
+              ram_men <= 1'b1;
+              ram_wen <= 1'b1;
+              ram_addr <= {1'b1, report_stream};
+              ram_din <= {16'd0, signal, noise};
+            end
             6'd17: begin
               ram_men <= counted;
               ram_wen <= counted;
