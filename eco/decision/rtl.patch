--- a/rtl/combiner.sv
+++ b/rtl/combiner.sv
@@ -102,8 +102,12 @@
       if (frame_cycle == 7'd1) begin
         ref_chip <= wr_chip - REFERENCE_START - CHIP_W'(lag);
       end
-      decide <= aligned && ref_started && (frame_cycle == 7'd2) && ref_hslot[0] &&
-                (ref_offset == 10'd1000);
+
+      // The decision comes at chip 538 of every even half slot, where the reference path
+      // at lag 0 has its offset 1000, so that no finger reports the next slot before it at
+      // any DESKEW_LAG. The reference path starts by chip 762, well before the first one.
+      decide <= aligned && ref_started && (frame_cycle == 7'd2) && (wr_chip[10:0] == 11'd538);
+
       if (!aligned) begin
         ref_started <= 1'b0;
         ref_has_previous <= 1'b0;
