--- a/rtl/cfr_top.sv
+++ b/rtl/cfr_top.sv
@@ -315,6 +315,11 @@
   logic                 first_early;
   logic                 first_missing_seen;
   logic                 first_early_seen;
+  logic                 apb_ready_held;
+
+  // The reset pin gates the ready at once, so no access completes at an
+  // edge at which the APB registers are in reset.
+  assign apb_pready = apb_ready_held && apb_presetn;
 
   cfr_apb_regs u_apb_regs (
     .apb_clk        (apb_pclk),
@@ -325,7 +330,7 @@
     .paddr          (apb_paddr),
     .pwdata         (apb_pwdata),
     .prdata         (apb_prdata),
-    .pready         (apb_pready),
+    .access_ready   (apb_ready_held),
     .pslverr        (apb_pslverr),
     .core_rst_n     (core_rst_n),
     .status         (status_snapshot),
@@ -411,10 +416,11 @@
   cfr_distributor u_distributor (
     .clk               (clk),
     .rst_n             (core_rst_n),
+    .rst_pin_n         (rst_n),
     .sym_valid         (sym_valid),
     .sym_first         (sym_first),
     .sym_data          (sym_data),
-    .sym_ready         (sym_ready),
+    .accept_ready      (sym_ready),
     .run               (run),
     .settings_received (settings_received),
     .bist_busy         (bist_busy),
