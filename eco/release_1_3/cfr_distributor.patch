--- a/rtl/cfr_distributor.sv
+++ b/rtl/cfr_distributor.sv
@@ -69,7 +69,7 @@
   assign restart_frame = word_valid && word_first && word_count != '0;
   assign drop_word     = word_valid && !word_first && word_count == '0;
   assign store_word    = word_valid && !drop_word;
-  assign word_index    = word_first ? '0 : word_count;
+  assign word_index    = word_count;
   assign count_next    = store_word ? word_index + 1'b1 : word_count;
   assign frame_end     = store_word && word_index == COUNT_BITS'(FRAME_WORDS - 1);
   assign taken_next    = taken + 5'(start_frame) - 5'(slot_freed);
