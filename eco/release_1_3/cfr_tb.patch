--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -26,6 +26,8 @@
   localparam int BIST_CYCLES = 10 * 256;           // March C- makes ten accesses to each word, one a cycle
   localparam int BIST_SLACK_PCLK = 48;
   localparam int CAPTURE_KEPT = 24;                // words at the end of a capture frame that match the slot
+  localparam int COUNT_AGE_PCLK = 24;              // STATUS frame count may lag the input and output by this
+  localparam logic [31:0] SLICE_ID = 32'h4346_5232;
   localparam real PCLK_PERIOD_NS = 4.0;
   localparam real PCLK_START_NS = 1.37;
   localparam real PCLK_SAMPLE_NS = 1.9;            // after the falling edge, just before the rising one
@@ -117,6 +119,8 @@
   int clock_edges = -1;                            // rising edges still allowed, -1 for a free clock
   longint cycle = 0;
   int errors = 0;
+  int max_errors = MAX_ERRORS;
+  int max_bad_frames = MAX_BAD_FRAMES;
   bit finished = 1'b0;
 
   // input stream and distributor model
@@ -131,6 +135,8 @@
   int stall_cycles = 0;
   int expect_error = 0;
   cfr_frame expected_frames [$];
+  longint frame_done_cycle = -1000000;
+  longint frame_left_cycle = -1000000;
 
   // output monitor
   bit monitor_on = 1'b0;
@@ -197,7 +203,7 @@
   function automatic void fail(string text);
     errors++;
     $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
       $fatal(1, "cfr_tb: too many errors");
     end
@@ -434,11 +440,12 @@
     end
   endtask
 
+  // A sym_first inside an open frame is stored as its next word.
   function automatic void accept_word(beat_t beat);
     words_accepted++;
-    if (beat.first) begin
-      if (frame_open)
-        expect_error |= 2;
+    if (beat.first && frame_open) begin
+      expect_error |= 2;
+    end else if (beat.first) begin
       frame_open = 1'b1;
       frame_fill = 0;
     end else if (!frame_open) begin
@@ -452,6 +459,7 @@
       frame = new(frame_words, frame_serial);
       frame_serial++;
       expected_frames.push_back(frame);
+      frame_done_cycle = cycle;
       frame_open = 1'b0;
       frame_fill = 0;
     end
@@ -478,6 +486,7 @@
       return;
     end
     frame = expected_frames.pop_front();
+    frame_left_cycle = cycle;
     floor_index = state_floor;
     for (int k = 0; k < commit_index.size(); k++)
       if (capture_start > commit_cycle[k] + longint'(START_TO_OUTPUT) && commit_index[k] > floor_index)
@@ -518,7 +527,7 @@
              frame.id, wrong, samples, frame.choice, frame.settings.clip_level, states.size() - floor_index, floor_index);
     fail($sformatf("frame %0d does not match the model", frame.id));
     bad_frames++;
-    if (bad_frames >= MAX_BAD_FRAMES) begin
+    if (bad_frames >= max_bad_frames) begin
       $display("BENCH FAIL: test %s, %0d frames differ from the model", test_name, bad_frames);
       $fatal(1, "cfr_tb: frames differ");
     end
@@ -811,7 +820,7 @@
   task automatic check_register_defaults();
     longint seen;
     logic [31:0] data;
-    apb_read_expect(ADDR_ID, ID_VALUE);
+    apb_read_expect(ADDR_ID, SLICE_ID);
     apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
     apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
     apb_read_expect(ADDR_CANDIDATE0, {16'h0, CANDIDATE0_DEFAULT}, 32'hFFFF);
@@ -826,13 +835,58 @@
       fail($sformatf("BIST_STATUS after reset reads %h", data));
   endtask
 
-  task automatic check_unlisted_addresses();
-    apb_expect_error(1'b0, 12'h028);
+  // UNUSED ADDRESSES
+  localparam logic [11:0] UNUSED_ADDRESSES [10] = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100,
+                                                    12'h7A4, 12'hC00, 12'hFF8, 12'hFFC};
+  localparam logic [11:0] MISALIGNED_ADDRESSES [6] = '{12'h001, 12'h002, 12'h007, 12'h011, 12'h02A, 12'hFFF};
+
+  task automatic unused_access(input bit write, input logic [11:0] address, input bit start_now = 1'b0);
+    logic [31:0] data;
+    logic error;
+    apb_access(write, address, '1, data, error, start_now);
+    if (error !== 1'b0)
+      fail($sformatf("%s of unused address %h ended with pslverr", write ? "write" : "read", address));
+    if (!write && data !== '0)
+      fail($sformatf("unused address %h reads %h", address, data));
+  endtask
+
+  task automatic check_unused_addresses();
+    unused_access(1'b0, 12'h028);
+    unused_access(1'b0, 12'hFFC);
+    unused_access(1'b1, 12'h02C);
+    unused_access(1'b1, 12'h038);
     apb_expect_error(1'b0, 12'h005);
-    apb_expect_error(1'b0, 12'hFFC);
     apb_expect_error(1'b1, 12'h011, 32'h0000_5A5A);
-    apb_expect_error(1'b1, 12'h02C, 32'h0000_0001);
     apb_read_expect(ADDR_CANDIDATE0, {16'h0, reg_candidate[0]}, 32'hFFFF);
+    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
+  endtask
+
+  // Every register against the values written, so that a stray write shows.
+  task automatic check_every_register();
+    logic [31:0] data;
+    longint seen;
+    bit run;
+    bit empty;
+    bit bist_busy;
+    int buffered;
+    apb_read_expect(ADDR_ID, SLICE_ID);
+    apb_read_expect(ADDR_CONTROL, reg_run, 32'h1);
+    apb_read_expect(ADDR_ERROR, expect_error, 32'h3);
+    for (int c = 0; c < 4; c++)
+      apb_read_expect(ADDR_CANDIDATE0 + 12'(4 * c), {16'h0, reg_candidate[c]}, 32'hFFFF);
+    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
+    apb_read_expect(ADDR_BIST_CONTROL, 32'h0);
+    wait_clip_active(reg_clip, seen);
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data[3:0] !== 4'h0 || data[31:16] !== 16'h0)
+      fail($sformatf("BIST_STATUS reads %h with no BIST run", data));
+    for (int k = 0; k < 20; k++) begin
+      read_status(run, empty, bist_busy, buffered);
+      if (run === reg_run)
+        break;
+    end
+    if (run !== reg_run || empty !== 1'b1 || bist_busy !== 1'b0 || buffered != 0)
+      fail($sformatf("STATUS: run %b empty %b bist_busy %b buffered %0d", run, empty, bist_busy, buffered));
   endtask
 
   // SEQUENCING HELPERS
@@ -932,12 +986,12 @@
   // RESETS
   // offer_frame queues a frame two cycles before the end, so its first word is
   // offered in the first cycle after the reset.
-  task automatic core_reset_pulse(input bit offer_frame = 1'b0);
+  task automatic core_reset_pulse(input bit offer_frame = 1'b0, input int length = CORE_RESET_CYCLES);
     @(negedge clk);
     rst_n = 1'b0;
     input_queue.delete();
     core_reset_time = $realtime;
-    repeat (CORE_RESET_CYCLES - 2)
+    repeat (length - 2)
       @(negedge clk);
     if (offer_frame)
       queue_frame(FRAME_QAM, 100);
@@ -1127,7 +1181,7 @@
     rst_n = 1'b1;
     core_release_time = $realtime;
     check_register_defaults();
-    check_unlisted_addresses();
+    check_unused_addresses();
     wait_ready();
   endtask
 
@@ -1297,8 +1351,9 @@
     wait_clip_active(reg_clip, seen);
     commit_settings();
 
-    // sym_first early: the frame restarts in the same slot. The cut comes
-    // after word 96, so lane 0 gets two writes in two cycles.
+    // sym_first in an open frame: the word is stored as the next word, so the
+    // frame still ends at its 256th word, and the rest of the new frame has no
+    // sym_first and is dropped.
     queue_frame(FRAME_QAM, 100);
     make_frame(FRAME_FULL, words);
     queue_words(words, 100, 1'b0, 97);
@@ -1323,16 +1378,15 @@
     apb_write(ADDR_ERROR, 32'h3);
     apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
 
-    // An early sym_first right behind a word of lane 0, in the macro where a
-    // transmit pass starts its read burst, leaves the cut word and the new
-    // word 0 waiting in lane 0 together. After an idle gap that pass starts
-    // a fixed time after the first frame's last word, so the cut is swept
-    // over lane 0's word 8 to 14 of the third frame to meet the burst.
+    // A stray start on lane 0's word 8 to 14 of the third frame. After an
+    // idle gap the first frame's transmit pass starts a fixed time after its
+    // last word, so the stray word is written at each offset of that pass's
+    // read burst in lane 0.
     for (int j = 8; j <= 14; j++) begin
       queue_frame(FRAME_QAM, 100);
       queue_frame(FRAME_QAM, 100);
       make_frame(FRAME_FULL, words);
-      queue_words(words, 100, 1'b0, LANES * j + 1);
+      queue_words(words, 100, 1'b0, LANES * j);
       queue_frame(FRAME_FULL, 100);
       wait_outputs_done();
     end
@@ -1498,7 +1552,7 @@
     // reset in mid-traffic, access in the first cycle after it
     apb_reset_pulse();
     apb_access(1'b0, ADDR_ID, '0, data, error, 1'b1);
-    if (error !== 1'b0 || data !== ID_VALUE)
+    if (error !== 1'b0 || data !== SLICE_ID)
       fail($sformatf("first access after APB reset: pslverr %b data %h", error, data));
     apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
     apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
@@ -1564,7 +1618,7 @@
       end
     join
     commit_settings();
-    apb_read_expect(ADDR_ID, ID_VALUE);
+    apb_read_expect(ADDR_ID, SLICE_ID);
     apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
     apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
     apb_read_expect(ADDR_CANDIDATE1, {16'h0, CANDIDATE1_DEFAULT}, 32'hFFFF);
@@ -1813,6 +1867,227 @@
     wait_outputs_done();
   endtask
 
+  // Once the APB side can see the core in reset, and from the first apb_pclk
+  // cycle after rst_n rises.
+  task automatic unused_during_core_reset();
+    @(negedge apb_pclk);
+    while ($realtime < core_reset_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns)
+      @(negedge apb_pclk);
+    unused_access(1'b0, 12'h040, 1'b1);
+    unused_access(1'b1, 12'h028, 1'b1);
+    unused_access(1'b0, 12'hFF8, 1'b1);
+    if (rst_n !== 1'b0)
+      fail("unused address accesses in core reset ended after rst_n rose");
+    wait (rst_n === 1'b1);
+    @(negedge apb_pclk);
+    unused_access(1'b1, 12'h03C, 1'b1);
+    unused_access(1'b0, 12'h02C, 1'b1);
+  endtask
+
+  // ERROR.first_missing set, settings and run away from their defaults
+  task automatic leave_defaults(input int clip_level);
+    logic [15:0] tables [4];
+    logic [31:0] words [FRAME_WORDS];
+    wait_ready();
+    make_frame(FRAME_QAM, words);
+    queue_words(words, 100, 1'b0, 3, 1'b0);
+    wait_input_drained();
+    random_tables(tables);
+    settle_settings(tables, clip_level);
+    apb_write(ADDR_CONTROL, 32'h0);
+  endtask
+
+  // An access to an unused address must not reach any register, so every
+  // register is first moved away from its default.
+  task automatic test_unused();
+    realtime started;
+
+    leave_defaults(2345);
+    check_every_register();
+
+    // unused addresses read 0 and take no write, misaligned ones end with pslverr
+    for (int k = 0; k < $size(UNUSED_ADDRESSES); k++) begin
+      unused_access(1'b0, UNUSED_ADDRESSES[k]);
+      unused_access(1'b1, UNUSED_ADDRESSES[k]);
+    end
+    for (int k = 0; k < $size(MISALIGNED_ADDRESSES); k++) begin
+      apb_expect_error(1'b0, MISALIGNED_ADDRESSES[k]);
+      apb_expect_error(1'b1, MISALIGNED_ADDRESSES[k], '1);
+    end
+    check_every_register();
+
+    // held by an APB reset
+    fork
+      apb_reset_pulse();
+      begin
+        repeat (2)
+          @(negedge apb_pclk);
+        started = $realtime;
+        unused_access(1'b0, 12'h038);
+        if (apb_release_time < started || $realtime < apb_release_time + 2 * PCLK_PERIOD_NS)
+          fail("unused address access completed before the APB reset synchronizer released");
+      end
+    join
+    leave_defaults(5432);
+
+    // in the first cycle after an APB reset
+    apb_reset_pulse();
+    unused_access(1'b1, 12'hFFC, 1'b1);
+    if ($realtime < apb_release_time + 2 * PCLK_PERIOD_NS)
+      fail("unused address access completed before the APB reset synchronizer released");
+    unused_access(1'b0, 12'h100, 1'b1);
+    check_every_register();
+    leave_defaults(1999);
+
+    // in a core reset and in the first cycle after it
+    fork
+      core_reset_pulse(1'b0, 2 * CORE_RESET_CYCLES);
+      unused_during_core_reset();
+    join
+    wait_core_visible();
+    check_every_register();
+
+    // traffic again
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_ready();
+    queue_frame(FRAME_FULL, 100);
+    queue_frame(FRAME_QAM, 100);
+    wait_outputs_done();
+    check_every_register();
+  endtask
+
+  // STATUS frames buffered against the frames the bench has seen complete
+  // and not yet leave. A frame completed or gone within COUNT_AGE_PCLK of the
+  // read may still show as before.
+  task automatic check_frame_count(output int buffered);
+    bit run;
+    bit empty;
+    bit bist_busy;
+    longint started;
+    longint age;
+    int lowest;
+    int highest;
+    started = cycle;
+    read_status(run, empty, bist_busy, buffered);
+    age = longint'(COUNT_AGE_PCLK * PCLK_PERIOD_NS / period_ns);
+    highest = expected_frames.size();
+    lowest = expected_frames.size() - (capturing ? 1 : 0);
+    if (frame_left_cycle > started - age)
+      highest++;
+    if (frame_done_cycle > started - age)
+      lowest--;
+    if (buffered < lowest || buffered > highest || buffered > SLOTS)
+      fail($sformatf("STATUS shows %0d frames buffered, expected %0d to %0d", buffered, lowest, highest));
+  endtask
+
+  // The reader runs beside the input until count_reading falls, and keeps the
+  // largest count it saw in count_most.
+  bit count_reading;
+  int count_most;
+
+  task automatic count_reader();
+    int buffered;
+    while (count_reading) begin
+      check_frame_count(buffered);
+      if (buffered > count_most)
+        count_most = buffered;
+      repeat (16)
+        @(negedge apb_pclk);
+    end
+  endtask
+
+  // Frame with sym_first on word 0 and on each stray word.
+  function automatic void queue_stray_frame(frame_kind_t kind, int stray [$], int count = FRAME_WORDS);
+    logic [31:0] words [FRAME_WORDS];
+    int from;
+    make_frame(kind, words);
+    from = input_queue.size();
+    queue_words(words, 100, 1'b0, count);
+    foreach (stray[k])
+      input_queue[from + stray[k]].first = 1'b1;
+  endfunction
+
+  // A case that leaves the bench and the slice out of step ends with a core
+  // reset, so that the next case starts clean.
+  task automatic end_stray_case();
+    wait_outputs_done();
+    check_error_register();
+    if ((expect_error & 2) == 0)
+      fail("no stray start in the case");
+    apb_write(ADDR_ERROR, 32'h3);
+    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
+    check_idle_status();
+    if (expected_frames.size() > 0 || frame_open) begin
+      core_reset_pulse();
+      wait_ready();
+    end
+  endtask
+
+  task automatic test_stray();
+    logic [15:0] tables [4];
+    int buffered;
+    int stalls_before;
+    int waited;
+    int no_words [$];
+
+    random_tables(tables);
+    settle_settings(tables, 3000);
+
+    // on the word after the opening word
+    queue_frame(FRAME_QAM, 100);
+    queue_stray_frame(FRAME_FULL, '{1});
+    queue_frame(FRAME_QAM, 100);
+    end_stray_case();
+
+    // on a middle word, where a new frame cuts a short one
+    queue_stray_frame(FRAME_FULL, no_words, 128);
+    queue_frame(FRAME_FULL, 100);
+    queue_frame(FRAME_QAM, 100);
+    end_stray_case();
+
+    // on the last word, which must end the frame with nothing behind it
+    queue_stray_frame(FRAME_FULL, '{FRAME_WORDS - 1});
+    wait_input_drained();
+    repeat (COUNT_AGE_PCLK + 4)
+      @(negedge apb_pclk);
+    check_frame_count(buffered);
+    end_stray_case();
+
+    // two in one frame
+    queue_stray_frame(FRAME_CORNER, '{40, 201});
+    queue_frame(FRAME_FULL, 100);
+    end_stray_case();
+
+    // In a frame that waited for a slot, so every slot is taken. The first
+    // stall before a word 0 shows the buffer full.
+    stalls_before = stall_cycles;
+    count_most = 0;
+    count_reading = 1'b1;
+    fork
+      count_reader();
+    join_none
+    waited = 0;
+    while (stall_cycles == stalls_before && waited < 100 * FRAME_CYCLES) begin
+      if (input_queue.size() < 2 * FRAME_WORDS)
+        queue_frame(FRAME_QAM, 100);
+      @(negedge clk);
+      waited++;
+    end
+    if (stall_cycles == stalls_before)
+      fail("sym_ready never fell before a frame start");
+    else if (frame_open || input_queue[0].first !== 1'b1)
+      fail("stall not on the first word of a frame");
+    input_queue[FRAME_WORDS / 2].first = 1'b1;
+    wait_input_drained();
+    repeat (COUNT_AGE_PCLK)
+      @(negedge apb_pclk);
+    count_reading = 1'b0;
+    wait_outputs_done(SLOTS * FRAME_CYCLES + 4000);
+    if (count_most < SLOTS - 1)
+      fail($sformatf("STATUS never showed more than %0d frames buffered", count_most));
+    end_stray_case();
+  endtask
+
   task automatic test_corners();
     logic [15:0] tables [4];
     logic [15:0] turn_table;
@@ -1902,6 +2177,8 @@
       "bist_fault": test_bist_fault();
       "corners": test_corners();
       "capture": test_capture();
+      "unused": test_unused();
+      "stray": test_stray();
       "mix": test_mix();
       default: fail($sformatf("unknown test %s", name));
     endcase
@@ -1911,6 +2188,8 @@
     $timeformat(-9, 3, " ns", 0);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_errors=%d", max_errors));
+    void'($value$plusargs("max_bad_frames=%d", max_bad_frames));
     rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     if (rng_state == 0)
       rng_state = 1;
