--- a/rtl/cfr_apb_regs.sv
+++ b/rtl/cfr_apb_regs.sv
@@ -12,7 +12,7 @@
   input  logic [11:0]          paddr,
   input  logic [31:0]          pwdata,
   output logic [31:0]          prdata,
-  output logic                 pready,
+  output logic                 access_ready,      // ready as the bus sees it
   output logic                 pslverr,
 
   // CORE STATE
@@ -143,6 +143,8 @@
   // The address phase is decoded into registers, so that the access phase
   // drives prdata and pslverr straight from flip-flops. A status read waits
   // in the access phase until the snapshot is fresh.
+  logic        pready;
+  logic        core_down_edge;
   logic        sample;
   logic        complete;
   logic        write_ok;
@@ -153,8 +155,14 @@
   logic        write_bist;
   logic [15:0] write_data;
 
-  assign sample   = psel && !(penable && pready);
-  assign complete = psel && penable && pready;
+  // An access decided while the core was up is held for one cycle when the
+  // APB side sees the core go into reset, and is decided again, so that no
+  // core register is read or written once the core is seen in reset.
+  assign core_down_edge = core_up_last && !core_up;
+  assign access_ready = pready && !core_down_edge;
+
+  assign sample   = psel && !(penable && access_ready);
+  assign complete = psel && penable && access_ready;
   assign write_ok = pwrite && !refuse;
 
   always_ff @(posedge apb_clk) begin
