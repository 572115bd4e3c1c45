--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -47,7 +47,7 @@
   localparam logic [11:0] ADDR_BIST_CONTROL = 12'h030;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h4346_5231;
+  localparam logic [31:0] ID_VALUE = 32'h4346_5232;
   localparam logic [15:0] CANDIDATE0_DEFAULT = 16'h0000;
   localparam logic [15:0] CANDIDATE1_DEFAULT = 16'h4444;
   localparam logic [15:0] CANDIDATE2_DEFAULT = 16'h8888;
