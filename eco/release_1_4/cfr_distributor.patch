--- a/rtl/cfr_distributor.sv
+++ b/rtl/cfr_distributor.sv
@@ -4,12 +4,13 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 rst_pin_n,         // core reset pin, asynchronous
 
   // SYMBOL INPUT
   input  logic                 sym_valid,
   input  logic                 sym_first,
   input  logic [31:0]          sym_data,
-  output logic                 sym_ready,
+  output logic                 accept_ready,      // ready as the port shows it
 
   // CORE STATE
   input  logic                 run,
@@ -34,15 +35,21 @@
   localparam int COUNT_BITS = $clog2(FRAME_WORDS);
 
   // INPUT REGISTER
+  // The ready register is gated by the reset pin itself, so the port refuses
+  // words from the moment rst_n is asserted, and the word register takes
+  // exactly the words that the port accepts.
+  logic        sym_ready;
   logic        word_valid;
   logic        word_first;
   logic [31:0] word_data;
 
+  assign accept_ready = sym_ready && rst_pin_n;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       word_valid <= 1'b0;
     end else begin
-      word_valid <= sym_valid && sym_ready;
+      word_valid <= sym_valid && accept_ready;
     end
   end
 
