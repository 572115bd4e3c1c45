--- a/rtl/cfr_apb_regs.sv
+++ b/rtl/cfr_apb_regs.sv
@@ -94,7 +94,6 @@
   logic        select_clip_active;
   logic        select_bist_control;
   logic        select_bist_status;
-  logic        listed;
   logic        core_register;
   logic        status_wait;
   logic        bist_pending;
@@ -115,13 +114,11 @@
   assign select_bist_control = aligned && paddr == ADDR_BIST_CONTROL;
   assign select_bist_status  = aligned && paddr == ADDR_BIST_STATUS;
 
-  assign listed = select_id || select_control || select_status || select_error || (|select_candidate)
-               || select_clip_level || select_clip_active || select_bist_control || select_bist_status;
   assign core_register = select_status || select_clip_active || select_bist_control || select_bist_status;
   assign status_wait = !pwrite && (select_status || select_clip_active || select_bist_status)
                     && core_up && !status_valid;
 
-  assign refuse = !listed
+  assign refuse = !aligned
                || (core_register && !core_up)
                || (select_control && pwrite && bist_pending);
 
