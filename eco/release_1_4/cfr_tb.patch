--- a/tb/cfr_tb.sv
+++ b/tb/cfr_tb.sv
@@ -16,6 +16,7 @@
   localparam int APB_RESET_CYCLES = 4;
   localparam int RESET_PIPE_CYCLES = 6;
   localparam int ZERO_EDGES = 4;                   // clk edges of a core reset until out_data reads zero
+  localparam int READY_LOW_EDGES = 4;              // clk edges after rst_n rises with sym_ready still low
   localparam int STATUS_SETTLE_PCLK = 24;
   localparam int RELEASE_EDGES = 5;                // clk edges from rst_n rising to the core out of reset
   localparam int SYNC_EDGES = 2;                   // the part taken by the reset synchronizer
@@ -23,6 +24,7 @@
   localparam int SNAPSHOT_PCLK = 5;                // apb_pclk from that snapshot until a waiting read has returned
   localparam int STOPPED_WAIT_PCLK = 8;
   localparam int STATUS_WAIT_PCLK = 3;             // extra wait of a status read after either reset
+  localparam int APB_STATUS_WAIT_PCLK = 6;         // the same, from the first cycle after an APB reset
   localparam int BIST_CYCLES = 10 * 256;           // March C- makes ten accesses to each word, one a cycle
   localparam int BIST_SLACK_PCLK = 48;
   localparam int CAPTURE_KEPT = 24;                // words at the end of a capture frame that match the slot
@@ -32,6 +34,13 @@
   localparam real PCLK_START_NS = 1.37;
   localparam real PCLK_SAMPLE_NS = 1.9;            // after the falling edge, just before the rising one
   localparam real SAMPLE_LEAD_NS = 0.05;
+  localparam real RESET_SKEW_NS = 0.1;             // rst_n against the nearest clk edge in reset_in_traffic
+  localparam real APB_RESET_LEAD_NS = 1.0;         // apb_presetn against the nearest apb_pclk edge
+  localparam int PIPE_DOWN_EDGES = 3;              // clk edges of a core reset until the pipe's last register falls
+  localparam int CORE_DOWN_PCLK = 2;               // apb_pclk edges from that fall until the APB side sees it
+  localparam int DOWN_LEAD_PCLK = 5;               // apb_pclk edges from the reference of core_down_access to edge E
+  localparam real DOWN_MARGIN_NS = 0.1;            // pipe fall against the nearest apb_pclk edge
+  localparam int BIST_QUIET_PCLK = 64;             // apb_pclk after rst_n rises in which a refused start must not run
 
   // A frame whose out_first comes this many cycles after a set was seen in the
   // core must have started its search after that. The margin assumes fewer than
@@ -158,7 +167,24 @@
   realtime core_reset_time = 0.0;
   realtime core_release_time = 0.0;
   realtime apb_release_time = 0.0;
+  realtime ready_rise_time = 0.0;
   bit bist_window = 1'b0;
+  bit offer_in_reset = 1'b0;                       // the source holds its word through a core reset
+
+  // ports at the edges of either reset
+  realtime clk_edge_time = 0.0;
+  int reset_edges = 0;                             // clk edges of the current or last core reset
+  int reset_offers = 0;                            // those with sym_valid high
+  int reset_transfers = 0;
+  int release_edges = 0;
+  bit reset_outputs_armed = 1'b0;                  // a core reset has ended since power-up
+  longint apb_cycle = 0;
+  longint apb_release_cycle = 0;
+  longint apb_done_cycle = -1;                     // apb_pclk edge of the last completed access
+  realtime pipe_down_time = 0.0;
+  int core_down_edges = CORE_DOWN_PCLK;            // apb_pclk edges counted since the pipe fell
+  longint core_down_cycle = -1;                    // edge E of the last core reset
+  realtime core_down_time = 0.0;
 
   // settings as written and as sets the core may take
   logic reg_run = 1'b1;
@@ -243,6 +269,64 @@
     end
   end
 
+  // PORTS IN RESET
+  // Both blocks see the values from before the edge. The output rule holds
+  // once a core reset has been applied, so the first reset is left out.
+  always @(posedge clk) begin
+    clk_edge_time = $realtime;
+    if (rst_n === 1'b0) begin
+      if (reset_edges == 0 || release_edges > 0) begin
+        reset_edges = 0;
+        reset_offers = 0;
+        reset_transfers = 0;
+      end
+      reset_edges++;
+      release_edges = 0;
+      if (reset_edges == PIPE_DOWN_EDGES) begin
+        pipe_down_time = $realtime;
+        core_down_edges = 0;
+      end
+      if (sym_valid === 1'b1)
+        reset_offers++;
+      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
+        reset_transfers++;
+        fail($sformatf("word transferred at a clk edge with rst_n low (edge %0d of the reset)", reset_edges));
+      end
+      if (reset_outputs_armed && reset_edges > ZERO_EDGES
+          && (out_valid !== 1'b0 || out_first !== 1'b0 || out_data !== '0))
+        fail($sformatf("output not idle after edge %0d of a core reset: out_valid %b out_first %b out_data %h",
+                       reset_edges - 1, out_valid, out_first, out_data));
+    end else if (reset_edges > 0) begin
+      reset_outputs_armed = 1'b1;
+      if (release_edges < READY_LOW_EDGES) begin
+        release_edges++;
+        if (sym_ready !== 1'b0)
+          fail($sformatf("sym_ready %b at clk edge %0d after rst_n rose", sym_ready, release_edges));
+      end
+    end
+  end
+
+  always @(posedge apb_pclk) begin
+    apb_cycle++;
+
+    // An apb_pclk edge at the same instant as the pipe's fall still samples
+    // the pipe high, so it does not count.
+    if (core_down_edges < CORE_DOWN_PCLK && $realtime > pipe_down_time) begin
+      core_down_edges++;
+      if (core_down_edges == CORE_DOWN_PCLK) begin
+        core_down_cycle = apb_cycle;
+        core_down_time = $realtime;
+      end
+    end
+
+    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+      apb_done_cycle = apb_cycle;
+      if (apb_presetn !== 1'b1)
+        fail($sformatf("APB access completed at an apb_pclk edge with apb_presetn low (apb_pclk cycle %0d)",
+                       apb_cycle));
+    end
+  end
+
   // SETTINGS STATES
   function automatic void push_state();
     cfr_settings_t settings;
@@ -539,6 +623,8 @@
     capturing = 1'b0;
     expected_frames.delete();
     input_queue.delete();
+    if (offer_in_reset && presenting && presented.valid)
+      input_queue.push_back(presented);
     frame_open = 1'b0;
     frame_fill = 0;
   endfunction
@@ -621,6 +707,7 @@
     if (waiting_ready && sym_ready === 1'b1) begin
       waiting_ready = 1'b0;
       ready_rise_cycle = cycle;
+      ready_rise_time = $realtime;
     end
     if (bist_window && sym_ready !== 1'b0)
       fail("sym_ready high while BIST runs");
@@ -1081,6 +1168,7 @@
       @(negedge apb_pclk);
     apb_presetn = 1'b1;
     apb_release_time = $realtime;
+    apb_release_cycle = apb_cycle;
   endtask
 
   // Access a core register where the APB side must see the core in reset, and
@@ -2146,6 +2234,641 @@
     wait_outputs_done();
   endtask
 
+  // CORE RESET IN TRAFFIC
+  // Called as rst_n falls. The source holds its word through the reset, and
+  // two edges before the end a new frame takes its place. rst_n rises as long
+  // after the last edge as it fell after the edge before the first.
+  task automatic hold_core_reset(input frame_kind_t kind);
+    realtime phase;
+    phase = $realtime - clk_edge_time;
+    repeat (CORE_RESET_CYCLES - 2)
+      @(posedge clk);
+    input_queue.delete();
+    queue_frame(kind, 100);
+    repeat (2)
+      @(posedge clk);
+    /* verilator lint_off ZERODLY */
+    #(phase);
+    /* verilator lint_on ZERODLY */
+    if (reset_edges != CORE_RESET_CYCLES || reset_offers != CORE_RESET_CYCLES)
+      fail($sformatf("core reset of %0d clk edges has sym_valid high at %0d", reset_edges, reset_offers));
+    rst_n = 1'b1;
+    core_release_time = $realtime;
+    offer_in_reset = 1'b0;
+    waiting_ready = 1'b1;
+  endtask
+
+  // STATUS reads from the first apb_pclk cycle after rst_n rises, until one
+  // is answered. A refused read began before the APB side saw the core out of
+  // reset, so no set had been sent and sym_ready must still have been low at
+  // its setup edge. Only valid with no set in flight when the reset came.
+  task automatic check_ready_after_release();
+    logic [31:0] data;
+    logic error;
+    realtime setup_edge;
+    @(negedge apb_pclk);
+    for (int k = 0; k < 16; k++) begin
+      setup_edge = $realtime + PCLK_PERIOD_NS / 2.0;
+      apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
+      if (error !== 1'b1)
+        return;
+      if (!waiting_ready && ready_rise_time + SAMPLE_LEAD_NS <= setup_edge)
+        fail($sformatf("sym_ready rose %0.2f ns after rst_n, before the APB side saw the core out of reset",
+                       ready_rise_time + SAMPLE_LEAD_NS - core_release_time));
+    end
+    fail("STATUS still refused 16 reads after the core reset");
+  endtask
+
+  // Four frames back to back, so that one has left and one is leaving, then
+  // the frame that the reset hits, after an idle gap if it comes between
+  // frames. The reset's first edge is the one that would take the given word,
+  // and rst_n falls just after the edge before it or just before it.
+  task automatic reset_on_word(input int word, input bit between, input bit before_edge);
+    string sides [2];
+    string where;
+    int target;
+    int checked;
+
+    wait_outputs_done();
+    checked = frames_checked;
+    target = words_accepted + 4 * FRAME_WORDS + word;
+    for (int f = 0; f < 4; f++)
+      queue_frame(FRAME_QAM, 100);
+    if (!between)
+      queue_frame(FRAME_FULL, 100);
+    while (words_accepted < target)
+      @(posedge clk);
+    if (between) begin
+      repeat (16)
+        @(posedge clk);
+      queue_frame(FRAME_FULL, 100);
+    end
+
+    // reset
+    if (before_edge) begin
+      @(negedge clk);
+      /* verilator lint_off ZERODLY */
+      #(clk_low_ns - RESET_SKEW_NS);
+      /* verilator lint_on ZERODLY */
+    end else
+      #(RESET_SKEW_NS);
+    if (sym_ready !== 1'b1 || frames_checked == checked || !capturing)
+      fail($sformatf("case set up wrongly: sym_ready %b, %0d frames out, capturing %b as the core reset came",
+                     sym_ready, frames_checked - checked, capturing));
+    offer_in_reset = 1'b1;
+    rst_n = 1'b0;
+    core_reset_time = $realtime;
+    hold_core_reset(FRAME_QAM);
+    sides = '{"after", "before"};
+    where = between ? "a gap between frames" : $sformatf("word %0d", word);
+    if (reset_transfers > 0)
+      fail($sformatf("%0d words transferred in a core reset at %s, rst_n falling %0.1f ns %s a clk edge",
+                     reset_transfers, where, RESET_SKEW_NS, sides[before_edge]));
+
+    // the frame offered after the reset
+    check_ready_after_release();
+    check_ready_delay();
+    checked = frames_checked;
+    wait_outputs_done();
+    if (frames_checked != checked + 1)
+      fail($sformatf("%0d frames out after the core reset at %s, expected the one offered", frames_checked - checked,
+                     where));
+  endtask
+
+  // Both resets at once at their minimum lengths, with a word offered and a
+  // write to CANDIDATE3 in its access phase. The write waits through the APB
+  // reset and completes after it, while the core is still in reset.
+  task automatic both_resets_in_traffic();
+    logic [31:0] data;
+    logic error;
+    int checked;
+    wait_outputs_done();
+    checked = frames_checked;
+    for (int f = 0; f < 4; f++)
+      queue_frame(FRAME_QAM, 100);
+    while (frames_checked == checked || !capturing || !frame_open)
+      @(negedge clk);
+    @(negedge apb_pclk);
+    fork
+      apb_access(1'b1, ADDR_CANDIDATE3, 32'h0000_1B1B, data, error, 1'b1);
+      begin
+        #(PCLK_PERIOD_NS + APB_RESET_LEAD_NS);
+        offer_in_reset = 1'b1;
+        rst_n = 1'b0;
+        core_reset_time = $realtime;
+        fork
+          apb_reset_now();
+          hold_core_reset(FRAME_FULL);
+        join
+      end
+    join
+    if (reset_transfers > 0)
+      fail($sformatf("%0d words transferred in a core reset with the APB reset", reset_transfers));
+    if (error !== 1'b0)
+      fail("write held through both resets ended with pslverr");
+    check_release_edge("write held through both resets", 0);
+    check_apb_registers();
+    check_ready_delay();
+    checked = frames_checked;
+    wait_outputs_done();
+    if (frames_checked != checked + 1)
+      fail($sformatf("%0d frames out after both resets, expected the one offered", frames_checked - checked));
+  endtask
+
+  task automatic test_reset_in_traffic();
+    logic [15:0] tables [4];
+    random_tables(tables);
+    settle_settings(tables, 3300);
+    for (int before_edge = 0; before_edge < 2; before_edge++) begin
+      reset_on_word(0, 1'b0, before_edge == 1);
+      reset_on_word(FRAME_WORDS / 2, 1'b0, before_edge == 1);
+      reset_on_word(FRAME_WORDS - 1, 1'b0, before_edge == 1);
+      reset_on_word(0, 1'b1, before_edge == 1);
+    end
+    both_resets_in_traffic();
+  endtask
+
+  // CORE RESET IN BIST
+  // rst_n alone while BIST runs, with a frame offered throughout. The reset
+  // ends the run, so CONTROL takes writes again and the frame goes through.
+  task automatic test_reset_in_bist();
+    logic [31:0] data;
+    logic error;
+    int checked;
+
+    wait_outputs_done();
+    apb_write(ADDR_CONTROL, 32'h0);
+    check_idle_status();
+    bist_window = 1'b1;
+    apb_write(ADDR_BIST_CONTROL, 32'h1);
+    data = '0;
+    for (int k = 0; k < 40 && data[0] !== 1'b1; k++)
+      apb_read(ADDR_BIST_STATUS, data);
+    if (data[0] !== 1'b1)
+      fail("BIST_STATUS never showed busy");
+    queue_frame(FRAME_QAM, 100);
+    core_cycles(BIST_CYCLES / 4);
+
+    // reset
+    @(negedge clk);
+    offer_in_reset = 1'b1;
+    rst_n = 1'b0;
+    core_reset_time = $realtime;
+    hold_core_reset(FRAME_QAM);
+    bist_window = 1'b0;
+    wait_core_visible();
+    apb_read(ADDR_BIST_STATUS, data);
+    if (data[3:0] !== 4'h0 || data[31:16] !== 16'h0)
+      fail($sformatf("BIST_STATUS after a core reset in BIST reads %h", data));
+    if (sym_ready !== 1'b0)
+      fail("sym_ready high after a core reset in BIST with run low");
+
+    // traffic again
+    apb_access(1'b1, ADDR_CONTROL, 32'h1, data, error);
+    if (error !== 1'b0)
+      fail("CONTROL write after a core reset in BIST ended with pslverr");
+    wait_ready();
+    checked = frames_checked;
+    wait_outputs_done();
+    if (frames_checked != checked + 1)
+      fail($sformatf("%0d frames out after the core reset in BIST, expected the one offered",
+                     frames_checked - checked));
+
+    // BIST runs again
+    apb_write(ADDR_CONTROL, 32'h0);
+    check_idle_status();
+    run_bist(16'h0);
+    apb_write(ADDR_CONTROL, 32'h1);
+    queue_frame(FRAME_FULL, 100);
+    wait_outputs_done();
+  endtask
+
+  // APB RESET IN ACCESSES
+  // apb_presetn low from now for its minimum length
+  task automatic apb_reset_now();
+    apb_presetn = 1'b0;
+    shadow_defaults();
+    #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
+    apb_presetn = 1'b1;
+    apb_release_time = $realtime;
+    apb_release_cycle = apb_cycle;
+  endtask
+
+  // The last access must have completed one access phase after the APB reset
+  // synchronizer released, a status read up to extra cycles later.
+  function automatic void check_release_edge(string what, int extra);
+    int done_edge;
+    done_edge = int'(apb_done_cycle - apb_release_cycle);
+    if (done_edge < SYNC_EDGES + 1 || done_edge > SYNC_EDGES + 2 + extra)
+      fail($sformatf("%s completed at apb_pclk edge %0d counted from apb_presetn rising, expected %0d to %0d",
+                     what, done_edge, SYNC_EDGES + 1, SYNC_EDGES + 2 + extra));
+  endfunction
+
+  task automatic check_apb_registers();
+    apb_read_expect(ADDR_CONTROL, {31'h0, reg_run}, 32'h1);
+    apb_read_expect(ADDR_ERROR, expect_error, 32'h3);
+    for (int c = 0; c < 4; c++)
+      apb_read_expect(ADDR_CANDIDATE0 + 12'(4 * c), {16'h0, reg_candidate[c]}, 32'hFFFF);
+    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
+  endtask
+
+  // apb_presetn falls in the setup phase before its edge (point 0) or after
+  // it (1), or in the access phase (2). The master holds the access, which
+  // then completes normally after the reset. A write is therefore applied,
+  // and a read returns the value after the reset.
+  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                     input int point);
+    string accesses [2];
+    string phases [3];
+    string what;
+    logic [31:0] read_data;
+    logic error;
+    accesses = '{"read", "write"};
+    phases = '{"in the setup phase before its edge", "in the setup phase after its edge", "in the access phase"};
+    what = $sformatf("%s of %h with apb_presetn falling %s", accesses[write], address, phases[point]);
+    @(negedge apb_pclk);
+    fork
+      apb_access(write, address, data, read_data, error, 1'b1);
+      begin
+        /* verilator lint_off ZERODLY */
+        #(point * PCLK_PERIOD_NS / 2.0 + APB_RESET_LEAD_NS);
+        /* verilator lint_on ZERODLY */
+        apb_reset_now();
+      end
+    join
+    if (error !== 1'b0)
+      fail($sformatf("%s ended with pslverr", what));
+    check_release_edge(what, 0);
+    if (!write && read_data !== {16'h0, reg_candidate[address[3:2]]})
+      fail($sformatf("%s returned %h, expected the default", what, read_data));
+    check_apb_registers();
+  endtask
+
+  task automatic test_reset_in_access();
+    logic [15:0] tables [4];
+    logic [31:0] data;
+    logic error;
+    string moments [2];
+
+    wait_outputs_done();
+
+    // held writes and reads
+    access_across_reset(1'b1, ADDR_CANDIDATE1, 32'h0000_3C3C, 0);
+    access_across_reset(1'b1, ADDR_CANDIDATE2, 32'h0000_5A5A, 1);
+    access_across_reset(1'b1, ADDR_CANDIDATE3, 32'h0000_A5A5, 2);
+    apb_write(ADDR_CANDIDATE0, 32'h0000_7E7E);
+    access_across_reset(1'b0, ADDR_CANDIDATE0, '0, 1);
+    apb_write(ADDR_CANDIDATE0, 32'h0000_6D6D);
+    access_across_reset(1'b0, ADDR_CANDIDATE0, '0, 2);
+
+    // A write that the master drops as the reset comes, as a master reset by
+    // the same pin does, must not reach its register.
+    apb_write(ADDR_CANDIDATE1, 32'h0000_1E1E);
+    @(negedge apb_pclk);
+    apb_busy = 1'b1;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_CANDIDATE1;
+    apb_pwdata = 32'h0000_2D2D;
+    @(negedge apb_pclk);
+    apb_penable = 1'b1;
+    #(APB_RESET_LEAD_NS);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_busy = 1'b0;
+    apb_reset_now();
+    check_apb_registers();
+
+    // STATUS read waiting for its first snapshot after an APB reset, with a
+    // second reset in the wait and one in the cycle the wait ends
+    moments = '{"in", "as it ends"};
+    for (int at_end = 0; at_end < 2; at_end++) begin
+      apb_reset_pulse();
+      fork
+        apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
+        begin
+          if (at_end == 1)
+            wait (apb_pready === 1'b1);
+          else
+            while (int'(apb_cycle - apb_release_cycle) <= SYNC_EDGES)
+              @(posedge apb_pclk);
+          #(APB_RESET_LEAD_NS);
+          apb_reset_now();
+        end
+      join
+      if (error !== 1'b0 || data[1] !== 1'b1 || data[8:4] !== '0)
+        fail($sformatf("STATUS read through an APB reset: pslverr %b data %h", error, data));
+      check_release_edge($sformatf("STATUS read with apb_presetn falling %s its wait", moments[at_end]),
+                         APB_STATUS_WAIT_PCLK);
+    end
+
+    // accesses in the first cycle after apb_presetn rises
+    apb_reset_pulse();
+    apb_access(1'b0, ADDR_CANDIDATE2, '0, data, error, 1'b1);
+    if (error !== 1'b0 || data !== {16'h0, CANDIDATE2_DEFAULT})
+      fail($sformatf("first read after an APB reset: pslverr %b data %h", error, data));
+    check_release_edge("read in the first cycle after an APB reset", 0);
+    apb_reset_pulse();
+    apb_access(1'b1, ADDR_CLIP_LEVEL, 32'd2500, data, error, 1'b1);
+    if (error !== 1'b0)
+      fail("first write after an APB reset ended with pslverr");
+    check_release_edge("write in the first cycle after an APB reset", 0);
+    apb_read_expect(ADDR_CLIP_LEVEL, 2500, 32'h7FFF);
+    apb_reset_pulse();
+    apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
+    if (error !== 1'b0)
+      fail("first STATUS read after an APB reset ended with pslverr");
+    check_release_edge("STATUS read in the first cycle after an APB reset", APB_STATUS_WAIT_PCLK);
+    check_apb_registers();
+
+    // a frame under a set written after the resets
+    random_tables(tables);
+    settle_settings(tables, 3100);
+    queue_frame(FRAME_QAM, 100);
+    wait_outputs_done();
+  endtask
+
+  // CORE REGISTERS AS THE APB SIDE SEES THE CORE GO DOWN
+  // Edge E is the apb_pclk edge at which the APB side first sees the core in
+  // reset. The bench finds it by counting the clk and apb_pclk edges it drives,
+  // so the same checks hold on a netlist.
+  function automatic string edge_label(int offset);
+    if (offset == 0)
+      return "E";
+    else if (offset > 0)
+      return $sformatf("E+%0d", offset);
+    return $sformatf("E-%0d", -offset);
+  endfunction
+
+  function automatic string access_label(logic [11:0] address);
+    case (address)
+      ADDR_STATUS: return "STATUS read";
+      ADDR_CLIP_LEVEL: return "CLIP_LEVEL read";
+      ADDR_CLIP_ACTIVE: return "CLIP_ACTIVE read";
+      ADDR_BIST_STATUS: return "BIST_STATUS read";
+      ADDR_BIST_CONTROL: return "BIST start";
+      default: return $sformatf("access to %h", address);
+    endcase
+  endfunction
+
+  // BIST busy and the clip level before the reset, none of which a read
+  // after the reset may show
+  function automatic bit from_before_reset(logic [11:0] address, logic [31:0] data, int old_level);
+    case (address)
+      ADDR_STATUS: return data[2] === 1'b1;
+      ADDR_BIST_STATUS: return data[0] === 1'b1;
+      ADDR_CLIP_ACTIVE: return int'(data[14:0]) == old_level;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  task automatic start_bist_for_reset();
+    logic [31:0] data;
+    wait_core_visible();
+    apb_write(ADDR_BIST_CONTROL, 32'h1);
+    data = '0;
+    for (int k = 0; k < 40 && data[0] !== 1'b1; k++)
+      apb_read(ADDR_BIST_STATUS, data);
+    if (data[0] !== 1'b1)
+      fail("BIST_STATUS never showed busy before a core reset in core_down_access");
+  endtask
+
+  // Reads from the first apb_pclk cycle after rst_n rises until one is
+  // answered, which must not show the state from before the reset.
+  task automatic read_after_core_down(input logic [11:0] address, input string what, input int old_level);
+    logic [31:0] data;
+    logic error;
+    realtime started;
+    realtime visible;
+    visible = core_release_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns;
+    @(negedge apb_pclk);
+    forever begin
+      started = $realtime;
+      apb_access(1'b0, address, '0, data, error, 1'b1);
+      if (error === 1'b0) begin
+        if (from_before_reset(address, data, old_level))
+          fail($sformatf("%s after the core reset (%s) returned %h, a value from before the reset",
+                         access_label(address), what, data));
+        return;
+      end
+      if (data !== '0)
+        fail($sformatf("refused %s after the core reset (%s) returned %h", access_label(address), what, data));
+      if (started >= visible) begin
+        fail($sformatf("%s still refused %0.1f ns after rst_n rose (%s)", access_label(address),
+                       started - core_release_time, what));
+        return;
+      end
+    end
+  endtask
+
+  // A start kept through the reset runs once after it. A refused one never
+  // runs and leaves CONTROL open to writes.
+  task automatic bist_after_core_down(input bit accepted, input string what);
+    logic [31:0] data;
+    logic error;
+    bit busy_seen;
+    bit ran;
+    realtime quiet_end;
+    wait_core_visible();
+    quiet_end = core_release_time + BIST_QUIET_PCLK * PCLK_PERIOD_NS;
+    if (!accepted) begin
+      apb_access(1'b1, ADDR_CONTROL, 32'h0, data, error);
+      if (error !== 1'b0)
+        fail($sformatf("CONTROL write after the core reset ended with pslverr (%s)", what));
+    end
+    ran = 1'b0;
+    while ($realtime < quiet_end && !ran) begin
+      apb_read(ADDR_BIST_STATUS, data);
+      ran = data[0] === 1'b1 || (!accepted && data[1] === 1'b1);
+    end
+    if (accepted && !ran) begin
+      fail($sformatf("%s never ran after the core reset, BIST_STATUS %h", what, data));
+      return;
+    end
+    if (!accepted && ran)
+      fail($sformatf("%s ran after the core reset, BIST_STATUS %h", what, data));
+    if (!ran)
+      return;
+    wait_bist_outcome(data, busy_seen);
+    if (!accepted)
+      return;
+    check_bist_outcome(data, core_release_time, 16'h0);
+
+    // once only
+    quiet_end = $realtime + BIST_QUIET_PCLK * PCLK_PERIOD_NS;
+    while ($realtime < quiet_end) begin
+      apb_read(ADDR_BIST_STATUS, data);
+      if (data[0] !== 1'b0) begin
+        fail($sformatf("%s ran a second time after the core reset, BIST_STATUS %h", what, data));
+        wait_bist_outcome(data, busy_seen);
+        return;
+      end
+    end
+  endtask
+
+  // One access set up at edge E + offset. E comes DOWN_LEAD_PCLK edges after
+  // the reference, because rst_n falls at the clk falling edge that puts the
+  // pipe's fall between the two apb_pclk edges before E, step clk periods
+  // into that window.
+  task automatic core_down_trial(input logic [11:0] address, input int offset, input int step, input int length,
+                                 input int old_level, input int new_level);
+    string what;
+    bit write;
+    bit core;
+    bit refused;
+    logic [31:0] data;
+    logic [31:0] more_data;
+    logic error;
+    logic more_error;
+    longint reference;
+    longint setup_cycle;
+    longint done_cycle;
+    int expected_edges;
+    realtime edge_e;
+    realtime pipe_lead;
+    realtime window_end;
+    realtime release_due;
+    longint seen;
+
+    write = address == ADDR_BIST_CONTROL;
+    core = address != ADDR_CLIP_LEVEL;
+    refused = core && offset >= 0;
+    what = $sformatf("%s with its access phase after edge %s", access_label(address), edge_label(offset));
+
+    // state that the reset ends
+    case (address)
+      ADDR_STATUS, ADDR_BIST_STATUS: start_bist_for_reset();
+      ADDR_CLIP_ACTIVE: begin
+        apb_write(ADDR_CLIP_LEVEL, old_level);
+        wait_clip_active(old_level, seen);
+      end
+      default: wait_core_visible();
+    endcase
+
+    // access and reset
+    @(negedge apb_pclk);
+    reference = apb_cycle;
+    edge_e = $realtime + (DOWN_LEAD_PCLK - 0.5) * PCLK_PERIOD_NS;
+    pipe_lead = clk_low_ns + (PIPE_DOWN_EDGES - 1) * (clk_low_ns + clk_high_ns);
+    window_end = edge_e - (CORE_DOWN_PCLK - 1) * PCLK_PERIOD_NS - DOWN_MARGIN_NS;
+    fork
+      begin
+        repeat (DOWN_LEAD_PCLK - 1 + offset)
+          @(negedge apb_pclk);
+        setup_cycle = apb_cycle + 1;
+        apb_access(write, address, 32'h1, data, error, 1'b1);
+        done_cycle = apb_done_cycle;
+
+        // A new level written before the APB side sees the core out of reset
+        // is the only one that the core can show after it.
+        if (address == ADDR_CLIP_ACTIVE) begin
+          apb_access(1'b1, ADDR_CLIP_LEVEL, new_level, more_data, more_error, 1'b1);
+          if (more_error !== 1'b0 || rst_n !== 1'b0)
+            fail($sformatf("core_down_access set up wrongly: CLIP_LEVEL write in the core reset, pslverr %b rst_n %b",
+                           more_error, rst_n));
+        end
+
+        // more accesses set up after E
+        if (core) begin
+          while (apb_cycle < reference + longint'(DOWN_LEAD_PCLK))
+            @(negedge apb_pclk);
+          release_due = core_reset_time + length * (clk_low_ns + clk_high_ns);
+          while ($realtime + 3 * PCLK_PERIOD_NS < release_due) begin
+            apb_access(write, address, 32'h1, more_data, more_error, 1'b1);
+            if (more_error !== 1'b1)
+              fail($sformatf("%s set up after edge E in the core reset ended without pslverr", access_label(address)));
+            else if (more_data !== '0)
+              fail($sformatf("refused %s in the core reset returned %h", access_label(address), more_data));
+          end
+        end
+      end
+      begin
+        /* verilator lint_off ZERODLY */
+        #(window_end - PCLK_PERIOD_NS + 2 * DOWN_MARGIN_NS - pipe_lead - $realtime);
+        /* verilator lint_on ZERODLY */
+        @(negedge clk);
+        for (int k = 0; k < step; k++)
+          if ($realtime + period_ns + pipe_lead < window_end)
+            @(negedge clk);
+        rst_n = 1'b0;
+        input_queue.delete();
+        core_reset_time = $realtime;
+        repeat (length)
+          @(negedge clk);
+        rst_n = 1'b1;
+        core_release_time = $realtime;
+      end
+    join
+
+    // where the access fell
+    if (core_down_time < core_reset_time || core_down_cycle - reference != longint'(DOWN_LEAD_PCLK)) begin
+      fail($sformatf("core_down_access set up wrongly: edge E came %0d apb_pclk edges after the reference, expected %0d",
+                     core_down_cycle - reference, DOWN_LEAD_PCLK));
+      return;
+    end
+
+    // the access itself
+    expected_edges = offset == 0 ? 2 : 1;
+    if (done_cycle - setup_cycle != longint'(expected_edges))
+      fail($sformatf("%s completed at edge %s, expected %s", what, edge_label(int'(done_cycle - core_down_cycle)),
+                     edge_label(offset + expected_edges)));
+    if (refused) begin
+      if (error !== 1'b1 && !write)
+        fail($sformatf("%s ended without pslverr and returned %h", what, data));
+      else if (error !== 1'b1)
+        fail($sformatf("%s ended without pslverr", what));
+      else if (data !== '0)
+        fail($sformatf("%s returned %h with pslverr", what, data));
+    end else if (error !== 1'b0)
+      fail($sformatf("%s ended with pslverr", what));
+    else if (address == ADDR_CLIP_LEVEL && data !== reg_clip)
+      fail($sformatf("%s returned %h, expected %h", what, data, reg_clip));
+    else if (!write && core && !from_before_reset(address, data, old_level))
+      fail($sformatf("%s returned %h, not the snapshot from before the reset", what, data));
+
+    // after the reset
+    case (address)
+      ADDR_STATUS, ADDR_BIST_STATUS: read_after_core_down(address, what, old_level);
+      ADDR_CLIP_ACTIVE: begin
+        read_after_core_down(address, what, old_level);
+        wait_clip_active(new_level, seen);
+      end
+      ADDR_BIST_CONTROL: bist_after_core_down(!refused, what);
+      default: ;
+    endcase
+  endtask
+
+  // Each access in turn is set up from two edges before E to three after it,
+  // once with the pipe's fall early in its window and rst_n at its minimum
+  // length, and once late with a longer reset. run stays low throughout, so
+  // that a BIST start can be accepted.
+  task automatic test_core_down_access();
+    logic [11:0] addresses [5];
+    int trial;
+    addresses = '{ADDR_CLIP_LEVEL, ADDR_STATUS, ADDR_CLIP_ACTIVE, ADDR_BIST_STATUS, ADDR_BIST_CONTROL};
+    wait_outputs_done();
+    apb_write(ADDR_CONTROL, 32'h0);
+    check_idle_status();
+    trial = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int offset = -2; offset <= 3; offset++) begin
+        foreach (addresses[a]) begin
+          core_down_trial(addresses[a], offset, 3 * pass, CORE_RESET_CYCLES + 20 * pass, 2000 + 50 * trial,
+                          5000 + 50 * trial);
+          trial++;
+        end
+      end
+    end
+
+    // traffic again
+    apb_write(ADDR_CONTROL, 32'h1);
+    wait_ready();
+    commit_settings();
+    queue_frame(FRAME_QAM, 100);
+    wait_outputs_done();
+  endtask
+
   // WATCHDOG
   initial begin
     longint limit_cycles;
@@ -2180,6 +2903,10 @@
       "unused": test_unused();
       "stray": test_stray();
       "mix": test_mix();
+      "reset_in_traffic": test_reset_in_traffic();
+      "reset_in_access": test_reset_in_access();
+      "reset_in_bist": test_reset_in_bist();
+      "core_down_access": test_core_down_access();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
