--- a/rtl/pilot_est.sv
+++ b/rtl/pilot_est.sv
@@ -187,8 +187,8 @@
   end
 
   // FILTERED PILOT
-  // ram_q holds word {s, 0} from step 4 until the sector read of step 10 returns. Only
-  // floor(F / 16) is kept, which also gives floor(F / 128) for the weight.
+  // ram_q holds word {s, 0} from step 4 until the sector read of step 10 returns. S is taken
+  // from the two-burst filter G of both reports, of which only floor(G / 16) is kept.
   logic [11:0] filter_i;
   logic [11:0] filter_q;
   logic [11:0] filter_before_i;
@@ -278,22 +278,86 @@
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
+  /* verilator lint_off UNUSEDSIGNAL */       // bits 8..0 of A only carry into E
+  logic [17:0] accum_i;                        // A
+  logic [17:0] accum_q;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  always_comb begin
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
   always_comb begin
-    clip_i = filter_i[10:3];
-    if (filter_i[11] != filter_i[10]) begin
-      clip_i = filter_i[11] ? 8'h80 : 8'h7F;
-    end
-    clip_q = filter_q[10:3];
-    if (filter_q[11] != filter_q[10]) begin
-      clip_q = filter_q[11] ? 8'h80 : 8'h7F;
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
+  // TWO-CYCLE WEIGHT PATH
+  // The changed chip's constraints time the adder tree into the weight stores over two
+  // cycles, since its operands hold from step 4 to the store at step 5. Simulation stops if
+  // they ever change between the two.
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
+    if ((job == JOB_REPORT) && (step == 6'd5)
+        && ((ram_q != ram_q_held) || (count != count_held) || (sum_i != sum_i_held)
+            || (sum_q != sum_q_held) || (report_first != report_first_held))) begin
+      $fatal(1, "pilot_est: a weight operand changed between steps 4 and 5");
     end
   end
+`endif
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
