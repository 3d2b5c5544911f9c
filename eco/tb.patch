--- a/tb/yser_fld_tb.sv
+++ b/tb/yser_fld_tb.sv
@@ -105,11 +105,17 @@
   endfunction
 
   // REPORTING
+  // The limit counts printed messages, not failures. Symbol bytes after the eighth count
+  // without a message, so a run that differs in thousands of them still prints the
+  // feedback words and register reads that differ after them.
+  int fail_messages = 0;
+
   function automatic void fail(input string message);
     error_count++;
-    if (error_count <= 40)
+    fail_messages++;
+    if (fail_messages <= 40)
       $display("BENCH FAIL %0s: %0s (at %0.3f us)", test_name, message, $realtime / 1000.0);
-    else if (error_count == 41)
+    else if (fail_messages == 41)
       $display("BENCH FAIL %0s: further failures not printed", test_name);
   endfunction
 
@@ -167,6 +173,9 @@
   localparam int MAX_REGS = 1024;
   localparam int MAX_FB = 1024;
 
+  // The changed chip reads its own cases, made by the model with the three-burst pilot filter.
+  localparam string CASES = "tests/cases/eco_";
+
   logic [31:0] meta_mem [0:7];
   logic [8:0]  smp_mem [0:MAX_SMP-1];
   logic [31:0] strobe_mem [0:MAX_STROBES-1];
@@ -189,7 +198,7 @@
   task automatic load_case(input string name);
     string dir;
     int fd;
-    dir = {"tests/cases/", name, "/"};
+    dir = {CASES, name, "/"};
     fd = $fopen({dir, "meta.hex"}, "r");
     if (fd == 0) begin
       fail({"vectors missing: ", dir, "meta.hex"});
@@ -1404,12 +1413,12 @@
   task automatic load_moves(input string name);
     foreach (move_mem[i])
       move_mem[i] = '1;
-    $readmemh({"tests/cases/", name, "/reassign.hex"}, move_mem);
+    $readmemh({CASES, name, "/reassign.hex"}, move_mem);
     move_lines = 0;
     while (move_lines < MAX_MOVES && !move_mem[move_lines][63])
       move_lines++;
     if (move_lines == 0) begin
-      fail({"no mid-run writes in tests/cases/", name, "/reassign.hex"});
+      fail({"no mid-run writes in ", CASES, name, "/reassign.hex"});
       finish_run();
     end
     note($sformatf("case %0s: %0d mid-run writes", name, move_lines));
@@ -1474,6 +1483,57 @@
     expect_equal(value[3:0], fb_mem[fb_lines - 1][19:16], "DRC_LAST after the last feedback word");
   endtask
 
+  // HISTORY TEST
+  // The saturation case runs into half slot 2, where every stream holds two history bursts
+  // of strong pilots, and RESYNC drops the alignment. The history case has the same setup
+  // and pilots of the opposite sign, and replays without a register write, so no commit
+  // marks its first reports. Only the clear of the history counts on the loss of alignment
+  // keeps the old bursts out of its estimates.
+  task automatic test_history();
+    logic [23:0] setup [$];
+    logic [15:0] value;
+    load_case("saturate");
+    for (int i = 0; i < reg_lines; i++)
+      setup.push_back(regs_mem[i]);
+    power_on();
+    write_case_regs();
+    restart_check();
+    start_case(STREAM_FILL);
+    wait_fb(1, 2800.0);
+    wait_symbols((2 * 50 + 39) * PERIOD_BYTES + 1, 1200.0);
+    check_fstat();
+
+    // RESYNC a few bytes into period 40 of half slot 2
+    wait_until(period_due((2 * 50 + 40) * PERIOD_BYTES) + 4.0 * sample_ns() - 63.0 * spi_half_ns - 10.0 * period_ns);
+    draining = 1'b1;
+    spi_write(REG_CTRL, CTRL_RESYNC);
+    #(10.0 * period_ns + 4.0 * sample_ns());
+    out_mode = OUT_QUIET;
+    draining = 1'b0;
+    check_running(1'b0, "fingers after RESYNC");
+    check_status(replay_status(), 1'b0, "STATUS after RESYNC");
+    stop_stream();
+
+    load_case("history");
+    if (reg_lines != setup.size())
+      fail("bench error: the history and saturation cases differ in their setup");
+    for (int i = 0; i < reg_lines && i < setup.size(); i++)
+      if (regs_mem[i] !== setup[i])
+        fail($sformatf("bench error: setup write %0d is %06h in the history case, %06h in the saturation case", i,
+                       regs_mem[i], setup[i]));
+    replay_case(1'b0);
+    wait (stream != STREAM_CASE);
+    wait_symbols(sym_lines, 2048.0);
+    wait_fb(fb_lines, 2048.0);
+
+    check_status(replay_status(), 1'b1, "STATUS at the end of the history case");
+    check_fstat();
+    if (marker_time.size() != hslots_expected)
+      fail($sformatf("%0d half-slot markers in the history case, %0d expected", marker_time.size(), hslots_expected));
+    spi_read(REG_DRC_LAST, value);
+    expect_equal(value[3:0], fb_mem[fb_lines - 1][19:16], "DRC_LAST after the last feedback word");
+  endtask
+
   // TEST MODE TEST
   // With test_mode high both clock muxes pass clk_core, so the sample receiver must take
   // bytes from clk_core while clk_sample stands still. SPI is gated off in this mode, so
@@ -1600,7 +1660,7 @@
   // RUN CONTROL
   function automatic void finish_run();
     finished = 1'b1;
-    if (sym_mismatches > 8)
+    if (sym_mismatches > 0)
       $display("BENCH FAIL %0s: %0d symbol bytes differ in all", test_name, sym_mismatches);
     $display("%0s: %0d checks, %0d failures, %0.1f us simulated", test_name, check_count, error_count,
              $realtime / 1000.0);
@@ -1660,6 +1720,18 @@
         phase_fraction = 0.25;
         watchdog_us = 3000.0;
       end
+      "assign": begin
+        phase_fraction = 0.41;
+        watchdog_us = 10000.0;
+      end
+      "history": begin
+        phase_fraction = 0.79;
+        watchdog_us = 14000.0;
+      end
+      "filter": begin
+        phase_fraction = 0.12;
+        watchdog_us = 16000.0;
+      end
       default: begin
         phase_fraction = 0.34;
         watchdog_us = 16000.0;
@@ -1682,6 +1754,13 @@
       "reassign": test_moves("reassign");
       "drc": test_workload("drc_edge");
       "modes": test_modes();
+      "assign": test_moves("assign");
+      "history": test_history();
+      "filter": begin
+        // the SINR case, then the RPC case, in one run to keep within the run limit
+        test_workload("sinr");
+        test_workload("rpc");
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
