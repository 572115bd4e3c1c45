--- a/rtl/cfr_out.sv
+++ b/rtl/cfr_out.sv
@@ -49,7 +49,9 @@
   // SUBTRACT, ROUND AND SATURATE
   // out = sat((Ic - G + 8) >>> 4, 511)
   // The output registers hold the complement, so that the QN output of each
-  // flip-flop drives its pin with no cell after it.
+  // flip-flop drives its pin with no cell after it. Wherever out_valid is
+  // loaded low they load all ones, so out_data reads zero outside frames and
+  // in reset.
   logic [8*OUT_BITS-1:0] out_data_n;
   logic                  out_valid_n;
   logic                  out_first_n;
@@ -60,7 +62,9 @@
       logic [COMPOSITE_BITS-3:0] scaled;
       rounded = (COMPOSITE_BITS + 2)'(signed'(clipped[k])) - projection[k] + (COMPOSITE_BITS + 2)'(8);
       scaled = rounded[COMPOSITE_BITS+1:4];
-      if ($signed(scaled) > $signed((COMPOSITE_BITS - 2)'(OUT_MAX))) begin
+      if (!rst_n || !guard_valid) begin
+        out_data_n[OUT_BITS*k +: OUT_BITS] <= '1;
+      end else if ($signed(scaled) > $signed((COMPOSITE_BITS - 2)'(OUT_MAX))) begin
         out_data_n[OUT_BITS*k +: OUT_BITS] <= ~OUT_BITS'(OUT_MAX);
       end else if ($signed(scaled) < $signed((COMPOSITE_BITS - 2)'(-OUT_MAX))) begin
         out_data_n[OUT_BITS*k +: OUT_BITS] <= ~OUT_BITS'(-OUT_MAX);
