--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -15,6 +15,7 @@
   localparam int CORE_RESET_CYCLES = 40;
   localparam int APB_RESET_CYCLES = 4;
   localparam int RESET_PIPE_CYCLES = 6;
+  localparam int ZERO_EDGES = 4;                   // clk edges of a core reset until out_data reads zero
   localparam int STATUS_SETTLE_PCLK = 24;
   localparam int RELEASE_EDGES = 5;                // clk edges from rst_n rising to the core out of reset
   localparam int SYNC_EDGES = 2;                   // the part taken by the reset synchronizer
@@ -562,9 +563,21 @@
     end
   endfunction
 
+  // From release 1.1 out_data reads zero whenever out_valid is low, and in a
+  // core reset from its ZERO_EDGES-th clk edge on whatever out_valid shows.
+  function automatic void check_idle_output();
+    if (out_data === '0)
+      return;
+    if (rst_n !== 1'b1 && core_reset_length >= ZERO_EDGES)
+      fail($sformatf("out_data %h with out_valid %b in core reset", out_data, out_valid));
+    else if (out_valid !== 1'b1)
+      fail($sformatf("out_data %h with out_valid %b", out_data, out_valid));
+  endfunction
+
   function automatic void sample_core();
     if (!monitor_on)
       return;
+    check_idle_output();
 
     // core reset
     if (rst_n !== 1'b1) begin
