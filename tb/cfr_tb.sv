module cfr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cfr_pkg::*;
  import cfr_model_pkg::*;

  // BENCH LIMITS
  localparam int MAX_ERRORS = 10;
  localparam int MAX_BAD_FRAMES = 3;
  localparam int SHOWN_MISMATCHES = 4;
  localparam int APB_WAIT_LIMIT = 64;              // apb_pclk cycles with apb_pready low
  localparam int READY_LIMIT_PCLK = 30;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_PIPE_CYCLES = 6;
  localparam int ZERO_EDGES = 4;                   // clk edges of a core reset until out_data reads zero
  localparam int READY_LOW_EDGES = 4;              // clk edges after rst_n rises with sym_ready still low
  localparam int STATUS_SETTLE_PCLK = 24;
  localparam int RELEASE_EDGES = 5;                // clk edges from rst_n rising to the core out of reset
  localparam int SYNC_EDGES = 2;                   // the part taken by the reset synchronizer
  localparam int SNAPSHOT_EDGES = 3;               // clk edges from the core out of reset to its first snapshot
  localparam int SNAPSHOT_PCLK = 5;                // apb_pclk from that snapshot until a waiting read has returned
  localparam int STOPPED_WAIT_PCLK = 8;
  localparam int STATUS_WAIT_PCLK = 3;             // extra wait of a status read after either reset
  localparam int APB_STATUS_WAIT_PCLK = 6;         // the same, from the first cycle after an APB reset
  localparam int BIST_CYCLES = 10 * 256;           // March C- makes ten accesses to each word, one a cycle
  localparam int BIST_SLACK_PCLK = 48;
  localparam int CAPTURE_KEPT = 24;                // words at the end of a capture frame that match the slot
  localparam int COUNT_AGE_PCLK = 24;              // STATUS frame count may lag the input and output by this
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real PCLK_START_NS = 1.37;
  localparam real PCLK_SAMPLE_NS = 1.9;            // after the falling edge, just before the rising one
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real RESET_SKEW_NS = 0.1;             // rst_n against the nearest clk edge in reset_in_traffic
  localparam real APB_RESET_LEAD_NS = 1.0;         // apb_presetn against the nearest apb_pclk edge
  localparam int PIPE_DOWN_EDGES = 3;              // clk edges of a core reset until the pipe's last register falls
  localparam int CORE_DOWN_PCLK = 2;               // apb_pclk edges from that fall until the APB side sees it
  localparam int DOWN_LEAD_PCLK = 5;               // apb_pclk edges from the reference of core_down_access to edge E
  localparam real DOWN_MARGIN_NS = 0.1;            // pipe fall against the nearest apb_pclk edge
  localparam int BIST_QUIET_PCLK = 64;             // apb_pclk after rst_n rises in which a refused start must not run

  // A frame whose out_first comes this many cycles after a set was seen in the
  // core must have started its search after that. The margin assumes fewer than
  // 250 cycles from the lanes' first transmit sample to out_first.
  localparam int START_TO_OUTPUT = SEARCH_LATENCY + FRAME_CYCLES + LOOP_CYCLES + 250;

  typedef enum int {
    FRAME_QAM,
    FRAME_FULL,
    FRAME_SILENT,
    FRAME_ONE_LANE,
    FRAME_HALF,
    FRAME_NEGATIVE,
    FRAME_POSITIVE,
    FRAME_CORNER,
    FRAME_CORNER_LANES
  } frame_kind_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic [31:0] data;
  } beat_t;

  // PRODUCT
  // The file list picks the product. Release 3.0's adds a file that defines
  // CFR_TB_PARITY ahead of this one.
`ifdef CFR_TB_PARITY
  localparam bit PARITY_PRODUCT = 1'b1;
  localparam logic [31:0] SLICE_ID = PARITY_RELEASE_ID;
  localparam logic [11:0] FIRST_UNUSED = 12'h02C;
`else
  localparam bit PARITY_PRODUCT = 1'b0;
  localparam logic [31:0] SLICE_ID = 32'h4346_5232;
  localparam logic [11:0] FIRST_UNUSED = 12'h028;
`endif

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_first = 1'b0;
  logic [31:0] sym_data = '0;
  logic sym_ready;
  logic out_valid;
  logic out_first;
  logic [79:0] out_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

`ifdef CFR_TB_PARITY
  cfr_top_parity dut (
`else
  cfr_top dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_first(sym_first),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  string then_name;
  int seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int unsigned noise_state = 32'h9E37_79B9;
  real period_ns = 0.90909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;
  int clock_edges = -1;                            // rising edges still allowed, -1 for a free clock
  longint cycle = 0;
  int errors = 0;
  int max_errors = MAX_ERRORS;
  int max_bad_frames = MAX_BAD_FRAMES;
  bit finished = 1'b0;

  // input stream and distributor model
  beat_t input_queue [$];
  beat_t presented = '0;
  bit presenting = 1'b0;
  logic [31:0] frame_words [FRAME_WORDS];
  int frame_fill = 0;
  bit frame_open = 1'b0;
  int frame_serial = 0;
  int words_accepted = 0;
  int stall_cycles = 0;
  int expect_error = 0;
  cfr_frame expected_frames [$];
  longint frame_done_cycle = -1000000;
  longint frame_left_cycle = -1000000;
  int next_slot = 0;                               // slots are taken in order from 0 after a core reset
  int open_slot = 0;
  int frame_slots [int];                           // slot of each frame, by id
  realtime open_time = 0.0;
  realtime frame_open_times [int];

  // output monitor
  bit monitor_on = 1'b0;
  bit capturing = 1'b0;
  int capture_cycles = 0;
  logic [19:0] captured [FRAME_SAMPLES];
  longint capture_start = 0;
  longint first_cycles [$];
  int frames_checked = 0;
  int bad_frames = 0;
  int clipped_samples = 0;

  // reset and ready tracking
  int core_reset_length = 0;
  int cycles_since_reset = 0;
  bit waiting_ready = 1'b0;
  longint release_cycle = 0;
  longint ready_rise_cycle = 0;
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  realtime apb_release_time = 0.0;
  realtime ready_rise_time = 0.0;
  bit bist_window = 1'b0;
  bit offer_in_reset = 1'b0;                       // the source holds its word through a core reset

  // ports at the edges of either reset
  realtime clk_edge_time = 0.0;
  int reset_edges = 0;                             // clk edges of the current or last core reset
  int reset_offers = 0;                            // those with sym_valid high
  int reset_transfers = 0;
  int release_edges = 0;
  bit reset_outputs_armed = 1'b0;                  // a core reset has ended since power-up
  longint apb_cycle = 0;
  longint apb_release_cycle = 0;
  longint apb_done_cycle = -1;                     // apb_pclk edge of the last completed access
  realtime pipe_down_time = 0.0;
  int core_down_edges = CORE_DOWN_PCLK;            // apb_pclk edges counted since the pipe fell
  longint core_down_cycle = -1;                    // edge E of the last core reset
  realtime core_down_time = 0.0;

  // settings as written and as sets the core may take
  logic reg_run = 1'b1;
  logic [15:0] reg_candidate [4];
  int reg_clip = CLIP_DEFAULT;
  cfr_settings_t states [$];
  longint state_cycles [$];
  int state_floor = 0;
  int commit_index [$];
  longint commit_cycle [$];

  // sustained traffic
  bit feeding = 1'b0;
  frame_kind_t feed_kind = FRAME_QAM;
  int feed_duty = 100;

  bit apb_busy = 1'b0;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same in every simulator.
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $fatal(1, "cfr_tb: too many errors");
    end
  endfunction

  // CLOCKS
  // The period comes from +period_ns, so the delays below are not constants.
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns);
      if (clock_edges != 0) begin
        clk = 1'b1;
        if (clock_edges > 0)
          clock_edges--;
      end
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  /* verilator lint_on ZERODLY */

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #(PCLK_START_NS);
    forever begin
      apb_pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // PORTS IN RESET
  // Both blocks see the values from before the edge. The output rule holds
  // once a core reset has been applied, so the first reset is left out.
  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (rst_n === 1'b0) begin
      if (reset_edges == 0 || release_edges > 0) begin
        reset_edges = 0;
        reset_offers = 0;
        reset_transfers = 0;
      end
      reset_edges++;
      release_edges = 0;
      if (reset_edges == PIPE_DOWN_EDGES) begin
        pipe_down_time = $realtime;
        core_down_edges = 0;
      end
      if (sym_valid === 1'b1)
        reset_offers++;
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        reset_transfers++;
        fail($sformatf("word transferred at a clk edge with rst_n low (edge %0d of the reset)", reset_edges));
      end
      if (reset_outputs_armed && reset_edges > ZERO_EDGES
          && (out_valid !== 1'b0 || out_first !== 1'b0 || out_data !== '0))
        fail($sformatf("output not idle after edge %0d of a core reset: out_valid %b out_first %b out_data %h",
                       reset_edges - 1, out_valid, out_first, out_data));
    end else if (reset_edges > 0) begin
      reset_outputs_armed = 1'b1;
      if (release_edges < READY_LOW_EDGES) begin
        release_edges++;
        if (sym_ready !== 1'b0)
          fail($sformatf("sym_ready %b at clk edge %0d after rst_n rose", sym_ready, release_edges));
      end
    end
  end

  always @(posedge apb_pclk) begin
    apb_cycle++;

    // An apb_pclk edge at the same instant as the pipe's fall still samples
    // the pipe high, so it does not count.
    if (core_down_edges < CORE_DOWN_PCLK && $realtime > pipe_down_time) begin
      core_down_edges++;
      if (core_down_edges == CORE_DOWN_PCLK) begin
        core_down_cycle = apb_cycle;
        core_down_time = $realtime;
      end
    end

    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_done_cycle = apb_cycle;
      if (apb_presetn !== 1'b1)
        fail($sformatf("APB access completed at an apb_pclk edge with apb_presetn low (apb_pclk cycle %0d)",
                       apb_cycle));
    end
  end

  // SETTINGS STATES
  function automatic void push_state();
    cfr_settings_t settings;
    settings = make_settings(reg_candidate[0], reg_candidate[1], reg_candidate[2], reg_candidate[3], reg_clip);
    if (states.size() == 0 || states[states.size() - 1] != settings) begin
      states.push_back(settings);
      state_cycles.push_back(cycle);
    end
  endfunction

  function automatic void shadow_defaults();
    reg_run = 1'b1;
    reg_candidate[0] = CANDIDATE0_DEFAULT;
    reg_candidate[1] = CANDIDATE1_DEFAULT;
    reg_candidate[2] = CANDIDATE2_DEFAULT;
    reg_candidate[3] = CANDIDATE3_DEFAULT;
    reg_clip = CLIP_DEFAULT;
    expect_error = 0;
    push_state();
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL: reg_run = data[0];
      ADDR_ERROR: expect_error &= ~int'(data[1:0]);
      ADDR_CANDIDATE0, ADDR_CANDIDATE1, ADDR_CANDIDATE2, ADDR_CANDIDATE3: begin
        reg_candidate[address[3:2]] = data[15:0];
        push_state();
      end
      ADDR_CLIP_LEVEL: begin
        reg_clip = int'(data[14:0]) < CLIP_FLOOR ? CLIP_FLOOR : int'(data[14:0]);
        push_state();
      end
      default: ;
    endcase
  endfunction

  // Every frame from now on uses the newest set. Only valid while no frame is
  // buffered or in a pass.
  function automatic void commit_settings();
    state_floor = states.size() - 1;
  endfunction

  // newest set from a seen cycle on
  function automatic void commit_settings_at(longint seen_cycle);
    commit_index.push_back(states.size() - 1);
    commit_cycle.push_back(seen_cycle);
  endfunction

  // FRAME STIMULUS
  function automatic logic [7:0] symbol_byte(int i, int q);
    logic [3:0] i_bits;
    logic [3:0] q_bits;
    i_bits = 4'(i);
    q_bits = 4'(q);
    return {i_bits, q_bits};
  endfunction

  function automatic int corner_level(int index);
    case (index % 3)
      0: return -8;
      1: return 7;
      default: return -7;
    endcase
  endfunction

  function automatic void make_frame(input frame_kind_t kind, output logic [31:0] words [FRAME_WORDS],
                                     input int lane_select = 1);
    int i;
    int q;
    int lane;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      lane = w % LANES;
      for (int j = 0; j < 4; j++) begin
        i = 0;
        q = 0;
        case (kind)
          FRAME_QAM: begin
            i = 2 * random_range(0, 7) - 7;
            q = 2 * random_range(0, 7) - 7;
          end
          FRAME_FULL: begin
            i = random_range(-8, 7);
            q = random_range(-8, 7);
          end
          FRAME_ONE_LANE: begin
            if (lane == lane_select) begin
              i = random_range(-8, 7);
              q = random_range(-8, 7);
            end
          end
          FRAME_HALF: begin
            if (lane >= LANES / 2) begin
              i = corner_level(random_range(0, 2));
              q = corner_level(random_range(0, 2));
            end
          end
          FRAME_NEGATIVE: begin
            i = -8;
            q = -8;
          end
          FRAME_POSITIVE: begin
            i = 7;
            q = 7;
          end
          FRAME_CORNER: begin
            i = corner_level(random_range(0, 2));
            q = corner_level(random_range(0, 2));
          end
          FRAME_CORNER_LANES: begin
            i = corner_level(lane + lane_select);
            q = corner_level(lane + lane_select + 1 + (w / (LANES * 4)) % 2);
          end
          default: ;
        endcase
        words[w][8 * j +: 8] = symbol_byte(i, q);
      end
    end
  endfunction

  // Every lane's symbols around the frame start follow the signs of the
  // transmit coefficients of phase 5, so sample 5 of each lane is near full scale.
  function automatic void make_peak_frame(output logic [31:0] words [FRAME_WORDS]);
    int n;
    int level;
    foreach (words[w])
      words[w] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < SPAN; m++) begin
        n = (m - SPAN / 2 + 1 + LANE_SYMBOLS) % LANE_SYMBOLS;
        level = cfr_coef_pkg::tx_coef(SPAN, 5, m) >= 0 ? 7 : -8;
        words[LANES * (n / 4) + lane][8 * (n % 4) +: 8] = symbol_byte(level, level);
      end
    end
  endfunction

  // turns that align sample t near 45 degrees
  function automatic logic [15:0] aligning_table(cfr_frame frame, int t);
    logic [15:0] table_bits;
    int turned_i;
    int turned_q;
    int score;
    int best;
    table_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      best = -100000;
      for (int turn = 0; turn < 4; turn++) begin
        quarter_turn(frame.shift_i[lane][t], frame.shift_q[lane][t], turn, turned_i, turned_q);
        score = turned_i + turned_q;
        if (score > best) begin
          best = score;
          table_bits[2 * lane +: 2] = 2'(turn);
        end
      end
    end
    return table_bits;
  endfunction

  // Words of a frame, with idle cycles for the duty (percent of valid cycles).
  // late_last holds the last word back so the frame takes one output period.
  function automatic void queue_words(logic [31:0] words [FRAME_WORDS], int duty, bit late_last = 1'b0,
                                      int count = FRAME_WORDS, bit with_first = 1'b1);
    beat_t beat;
    for (int w = 0; w < count; w++) begin
      if (late_last && w == FRAME_WORDS - 1) begin
        repeat (FRAME_CYCLES - FRAME_WORDS)
          input_queue.push_back('0);
      end else if (duty < 100) begin
        while (random_range(0, 99) >= duty)
          input_queue.push_back('0);
      end
      beat.valid = 1'b1;
      beat.first = with_first && w == 0;
      beat.data = words[w];
      input_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_frame(frame_kind_t kind, int duty, bit late_last = 1'b0, int lane_select = 1);
    logic [31:0] words [FRAME_WORDS];
    make_frame(kind, words, lane_select);
    queue_words(words, duty, late_last);
  endfunction

  // CORE SIDE, ONE CALL A CYCLE
  task automatic drive_input();
    presenting = input_queue.size() > 0;
    presented = presenting ? input_queue[0] : '0;
    sym_valid = presented.valid;
    sym_first = presented.first;
    sym_data = presented.data;
    if (!presented.valid) begin
      sym_first = noise() % 2 == 1;
      sym_data = noise();
    end
  endtask

  // A sym_first inside an open frame is stored as its next word.
  function automatic void accept_word(beat_t beat);
    words_accepted++;
    if (beat.first && frame_open) begin
      expect_error |= 2;
    end else if (beat.first) begin
      frame_open = 1'b1;
      frame_fill = 0;
      open_slot = next_slot;
      open_time = $realtime;
      next_slot = (next_slot + 1) % SLOTS;
    end else if (!frame_open) begin
      expect_error |= 1;
      return;
    end
    frame_words[frame_fill] = beat.data;
    frame_fill++;
    if (frame_fill == FRAME_WORDS) begin
      cfr_frame frame;
      frame = new(frame_words, frame_serial);
      frame_slots[frame_serial] = open_slot;
      frame_open_times[frame_serial] = open_time;
      frame_serial++;
      expected_frames.push_back(frame);
      frame_done_cycle = cycle;
      frame_open = 1'b0;
      frame_fill = 0;
    end
  endfunction

  function automatic bit frame_matches(cfr_frame frame, int samples);
    for (int t = 0; t < samples; t++)
      if (captured[t] !== frame.out_field(t))
        return 1'b0;
    return 1'b1;
  endfunction

  // Compare a captured frame, or the part before a reset, with the oldest
  // expected frame under the sets it may have taken, oldest allowed set first.
  function automatic void check_frame(int samples);
    cfr_frame frame;
    int floor_index;
    int match;
    int shown;
    int wrong;
    logic [19:0] expected;
    if (expected_frames.size() == 0) begin
      fail($sformatf("output frame at cycle %0d has no input frame", capture_start));
      return;
    end
    frame = expected_frames.pop_front();
    frame_left_cycle = cycle;
    floor_index = state_floor;
    for (int k = 0; k < commit_index.size(); k++)
      if (capture_start > commit_cycle[k] + longint'(START_TO_OUTPUT) && commit_index[k] > floor_index)
        floor_index = commit_index[k];
    match = -1;
    for (int index = floor_index; index < states.size(); index++) begin
      if (state_cycles[index] >= capture_start)
        break;
      frame.run_top(states[index]);
      if (frame_matches(frame, samples)) begin
        match = index;
        break;
      end
    end
    if (match >= 0) begin
      state_floor = match;
      clipped_samples += frame.clipped;
      if (samples == FRAME_SAMPLES)
        frames_checked++;
      return;
    end
    frame.run_top(states[floor_index]);
    shown = 0;
    wrong = 0;
    for (int t = 0; t < samples; t++) begin
      expected = frame.out_field(t);
      if (captured[t] !== expected) begin
        wrong++;
        if (shown < SHOWN_MISMATCHES) begin
          $display("MISMATCH frame %0d sample %0d: expected I %0d Q %0d, got I %0d Q %0d (raw %h)",
                   frame.id, t, frame.out_i[t], frame.out_q[t],
                   $signed(captured[t][9:0]), $signed(captured[t][19:10]), captured[t]);
          shown++;
        end
      end
    end
    $display("MISMATCH frame %0d: %0d of %0d samples differ; model choice %0d, clip level %0d, %0d sets tried from %0d",
             frame.id, wrong, samples, frame.choice, frame.settings.clip_level, states.size() - floor_index, floor_index);
    fail($sformatf("frame %0d does not match the model", frame.id));
    bad_frames++;
    if (bad_frames >= max_bad_frames) begin
      $display("BENCH FAIL: test %s, %0d frames differ from the model", test_name, bad_frames);
      $fatal(1, "cfr_tb: frames differ");
    end
  endfunction

  function automatic void core_reset_begin();
    if (capturing)
      check_frame(capture_cycles * 4);
    capturing = 1'b0;
    expected_frames.delete();
    input_queue.delete();
    next_slot = 0;
    if (offer_in_reset && presenting && presented.valid)
      input_queue.push_back(presented);
    frame_open = 1'b0;
    frame_fill = 0;
  endfunction

  function automatic void monitor_output();
    if (out_first === 1'b1 && out_valid !== 1'b1)
      fail("out_first without out_valid");
    if (out_valid === 1'b1) begin
      if (out_first === 1'b1) begin
        if (capturing) begin
          fail($sformatf("out_first after only %0d cycles of a frame", capture_cycles));
          check_frame(capture_cycles * 4);
        end
        capturing = 1'b1;
        capture_cycles = 0;
        capture_start = cycle;
        first_cycles.push_back(cycle);
      end else if (!capturing) begin
        fail("out_valid without a frame opened by out_first");
        return;
      end
      for (int s = 0; s < 4; s++)
        captured[4 * capture_cycles + s] = out_data[20 * s +: 20];
      capture_cycles++;
      if (capture_cycles == FRAME_CYCLES) begin
        capturing = 1'b0;
        check_frame(FRAME_SAMPLES);
      end
    end else if (capturing) begin
      fail($sformatf("out_valid fell after %0d cycles of a frame", capture_cycles));
      capturing = 1'b0;
      check_frame(capture_cycles * 4);
    end
  endfunction

  // From release 1.1 out_data reads zero whenever out_valid is low, and in a
  // core reset from its ZERO_EDGES-th clk edge on whatever out_valid shows.
  function automatic void check_idle_output();
    if (out_data === '0)
      return;
    if (rst_n !== 1'b1 && core_reset_length >= ZERO_EDGES)
      fail($sformatf("out_data %h with out_valid %b in core reset", out_data, out_valid));
    else if (out_valid !== 1'b1)
      fail($sformatf("out_data %h with out_valid %b", out_data, out_valid));
  endfunction

  function automatic void sample_core();
    if (!monitor_on)
      return;
    check_idle_output();

    // core reset
    if (rst_n !== 1'b1) begin
      if (core_reset_length == 0)
        core_reset_begin();
      core_reset_length++;
      if (core_reset_length > RESET_PIPE_CYCLES) begin
        if (sym_ready !== 1'b0)
          fail("sym_ready not low in core reset");
        if (out_valid !== 1'b0)
          fail("out_valid not low in core reset");
      end
      return;
    end
    if (core_reset_length > 0) begin
      core_reset_length = 0;
      cycles_since_reset = 0;
      waiting_ready = 1'b1;
      release_cycle = cycle;
      state_floor = states.size() - 1;
    end

    if ($isunknown({sym_ready, out_valid, out_first})) begin
      fail($sformatf("unknown control output: sym_ready %b out_valid %b out_first %b", sym_ready, out_valid, out_first));
      return;
    end
    if (cycles_since_reset == 0 && sym_ready !== 1'b0)
      fail("sym_ready high in the first cycle after core reset");
    cycles_since_reset++;
    if (waiting_ready && sym_ready === 1'b1) begin
      waiting_ready = 1'b0;
      ready_rise_cycle = cycle;
      ready_rise_time = $realtime;
    end
    if (bist_window && sym_ready !== 1'b0)
      fail("sym_ready high while BIST runs");

    // input side
    if (presenting && input_queue.size() > 0) begin
      if (!presented.valid)
        void'(input_queue.pop_front());
      else if (sym_ready === 1'b1) begin
        accept_word(presented);
        void'(input_queue.pop_front());
      end else begin
        stall_cycles++;
        if (frame_open)
          fail($sformatf("word %0d of an open frame refused", frame_fill));
      end
    end

    monitor_output();
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drive_input();
      /* verilator lint_off ZERODLY */
      #(clk_low_ns - SAMPLE_LEAD_NS);
      /* verilator lint_on ZERODLY */
      sample_core();
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit start_now = 1'b0);
    int waited;
    while (apb_busy)
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    if (!start_now)
      @(negedge apb_pclk);

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : noise();
    @(negedge apb_pclk);

    // access phase
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(PCLK_SAMPLE_NS);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0 && apb_presetn === 1'b1)
        fail("apb_pready unknown");
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error))
      fail($sformatf("apb_pslverr unknown at %h", address));
    if (!write && error === 1'b0 && $isunknown(read_data))
      fail($sformatf("apb_prdata unknown at %h", address));
    if (write && apb_pready === 1'b1 && error === 1'b0)
      shadow_write(address, data);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with pslverr (%0.1f ns after core reset, %0.1f ns after APB reset)", address,
                     $realtime - core_release_time, $realtime - apb_release_time));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data = '0,
                                  input bit start_now = 1'b0);
    logic [31:0] read_data;
    logic error;
    apb_access(write, address, data, read_data, error, start_now);
    if (error !== 1'b1)
      fail($sformatf("%s of %h ended without pslverr", write ? "write" : "read", address));
    if (!write && read_data !== '0)
      fail($sformatf("refused read of %h returned %h", address, read_data));
  endtask

  // REGISTER HELPERS
  // Core registers answer with pslverr until 4 apb_pclk plus 5 clk after rst_n rises.
  task automatic wait_core_visible();
    while ($realtime < core_release_time + 5 * PCLK_PERIOD_NS + 5.0 * period_ns)
      @(negedge apb_pclk);
  endtask

  task automatic read_status(output bit run, output bit empty, output bit bist_busy, output int buffered);
    logic [31:0] data;
    wait_core_visible();
    apb_read(ADDR_STATUS, data);
    run = data[0];
    empty = data[1];
    bist_busy = data[2];
    buffered = int'(data[8:4]);
    if (buffered > SLOTS)
      fail($sformatf("STATUS shows %0d frames buffered", buffered));
  endtask

  task automatic wait_clip_active(input int level, output longint seen_cycle, input int limit_pclk = 120);
    logic [31:0] data;
    realtime give_up;
    wait_core_visible();
    give_up = $realtime + limit_pclk * PCLK_PERIOD_NS;
    forever begin
      apb_read(ADDR_CLIP_ACTIVE, data);
      if (int'(data[14:0]) == level)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("CLIP_ACTIVE stays at %0d, expected %0d", data[14:0], level));
        break;
      end
    end
    seen_cycle = cycle;
  endtask

  task automatic write_settings(input logic [15:0] candidate [4], input int clip_level);
    for (int c = 0; c < 4; c++)
      apb_write(ADDR_CANDIDATE0 + 12'(4 * c), {16'h0, candidate[c]});
    apb_write(ADDR_CLIP_LEVEL, clip_level);
  endtask

  // Write a set while nothing is in flight and make it the only one allowed.
  task automatic settle_settings(input logic [15:0] candidate [4], input int clip_level);
    longint seen;
    write_settings(candidate, clip_level);
    wait_clip_active(reg_clip, seen);
    commit_settings();
  endtask

  // Same while frames run: only frames that start after the set was seen must use it.
  task automatic settle_settings_at(input logic [15:0] candidate [4], input int clip_level);
    longint seen;
    write_settings(candidate, clip_level);
    wait_clip_active(reg_clip, seen);
    commit_settings_at(seen);
  endtask

  task automatic random_tables(output logic [15:0] candidate [4]);
    for (int c = 0; c < 4; c++)
      candidate[c] = 16'(random_word());
  endtask

  task automatic check_error_register();
    repeat (STATUS_SETTLE_PCLK)
      @(negedge apb_pclk);
    apb_read_expect(ADDR_ERROR, expect_error, 32'h3);
  endtask

  task automatic check_idle_status();
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;
    repeat (STATUS_SETTLE_PCLK)
      @(negedge apb_pclk);
    read_status(run, empty, bist_busy, buffered);
    if (run !== reg_run || empty !== 1'b1 || bist_busy !== 1'b0 || buffered != 0)
      fail($sformatf("idle STATUS: run %b empty %b bist_busy %b buffered %0d", run, empty, bist_busy, buffered));
  endtask

  task automatic check_register_defaults();
    longint seen;
    logic [31:0] data;
    apb_read_expect(ADDR_ID, SLICE_ID);
    apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
    apb_read_expect(ADDR_CANDIDATE0, {16'h0, CANDIDATE0_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE1, {16'h0, CANDIDATE1_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE2, {16'h0, CANDIDATE2_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE3, {16'h0, CANDIDATE3_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, CLIP_DEFAULT, 32'h7FFF);
    apb_read_expect(ADDR_BIST_CONTROL, 32'h0);
    if (PARITY_PRODUCT)
      apb_read_expect(PARITY_REGISTER_ADDRESS, 32'h0);
    wait_clip_active(CLIP_DEFAULT, seen);
    apb_read(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b0 || data[3] !== 1'b0)
      fail($sformatf("BIST_STATUS after reset reads %h", data));
  endtask

  // UNUSED ADDRESSES
  localparam logic [11:0] UNUSED_ADDRESSES [10] = '{FIRST_UNUSED, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100,
                                                    12'h7A4, 12'hC00, 12'hFF8, 12'hFFC};
  localparam logic [11:0] MISALIGNED_ADDRESSES [6] = '{12'h001, 12'h002, 12'h007, 12'h011, 12'h02A, 12'hFFF};

  task automatic unused_access(input bit write, input logic [11:0] address, input bit start_now = 1'b0);
    logic [31:0] data;
    logic error;
    apb_access(write, address, '1, data, error, start_now);
    if (error !== 1'b0)
      fail($sformatf("%s of unused address %h ended with pslverr", write ? "write" : "read", address));
    if (!write && data !== '0)
      fail($sformatf("unused address %h reads %h", address, data));
  endtask

  task automatic check_unused_addresses();
    unused_access(1'b0, FIRST_UNUSED);
    unused_access(1'b0, 12'hFFC);
    unused_access(1'b1, 12'h02C);
    unused_access(1'b1, 12'h038);
    apb_expect_error(1'b0, 12'h005);
    apb_expect_error(1'b1, 12'h011, 32'h0000_5A5A);
    apb_read_expect(ADDR_CANDIDATE0, {16'h0, reg_candidate[0]}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
  endtask

  // Every register against the values written, so that a stray write shows.
  task automatic check_every_register();
    logic [31:0] data;
    longint seen;
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;
    apb_read_expect(ADDR_ID, SLICE_ID);
    apb_read_expect(ADDR_CONTROL, reg_run, 32'h1);
    apb_read_expect(ADDR_ERROR, expect_error, 32'h3);
    for (int c = 0; c < 4; c++)
      apb_read_expect(ADDR_CANDIDATE0 + 12'(4 * c), {16'h0, reg_candidate[c]}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
    apb_read_expect(ADDR_BIST_CONTROL, 32'h0);
    if (PARITY_PRODUCT)
      apb_read_expect(PARITY_REGISTER_ADDRESS, 32'h0);
    wait_clip_active(reg_clip, seen);
    apb_read(ADDR_BIST_STATUS, data);
    if (data[3:0] !== 4'h0 || data[31:16] !== 16'h0)
      fail($sformatf("BIST_STATUS reads %h with no BIST run", data));
    for (int k = 0; k < 20; k++) begin
      read_status(run, empty, bist_busy, buffered);
      if (run === reg_run)
        break;
    end
    if (run !== reg_run || empty !== 1'b1 || bist_busy !== 1'b0 || buffered != 0)
      fail($sformatf("STATUS: run %b empty %b bist_busy %b buffered %0d", run, empty, bist_busy, buffered));
  endtask

  // SEQUENCING HELPERS
  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_ready(input int limit = 4000);
    int waited;
    waited = 0;
    while (sym_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("sym_ready never rose");
        return;
      end
    end
  endtask

  // ready delay after core reset
  task automatic check_ready_delay();
    wait_ready();
    if (real'(ready_rise_cycle - release_cycle) * period_ns > READY_LIMIT_PCLK * PCLK_PERIOD_NS + 4.0 * period_ns)
      fail($sformatf("sym_ready rose %0d cycles after core reset", ready_rise_cycle - release_cycle));
  endtask

  // Allow for the output draining a full buffer ahead of the input.
  task automatic wait_input_drained();
    int waited;
    int limit;
    waited = 0;
    limit = 2 * input_queue.size() + SLOTS * FRAME_CYCLES + 2000;
    while (input_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("input stalled with %0d beats left", input_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_outputs_done(input int limit = 4000);
    int waited;
    wait_input_drained();
    waited = 0;
    while (expected_frames.size() > 0 || capturing) begin
      @(negedge clk);
      waited++;
      if (waited > limit + FRAME_CYCLES * expected_frames.size()) begin
        fail($sformatf("%0d frames never left", expected_frames.size()));
        return;
      end
    end
    core_cycles(40);
  endtask

  task automatic feeder();
    while (feeding) begin
      if (input_queue.size() < 64)
        queue_frame(feed_kind, feed_duty);
      @(negedge clk);
    end
  endtask

  task automatic start_feeding(input frame_kind_t kind, input int duty);
    feed_kind = kind;
    feed_duty = duty;
    feeding = 1'b1;
    fork
      feeder();
    join_none
  endtask

  task automatic wait_frames_checked(input int count, input int limit = 20000);
    int waited;
    waited = 0;
    while (frames_checked < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d frames checked", frames_checked, count));
        return;
      end
    end
  endtask

  // out_first one frame period apart
  function automatic void check_cadence(int from_frame, int to_frame);
    for (int k = from_frame + 1; k <= to_frame && k < first_cycles.size(); k++)
      if (first_cycles[k] - first_cycles[k - 1] != longint'(FRAME_CYCLES))
        fail($sformatf("out_first %0d came %0d cycles after the one before", k, first_cycles[k] - first_cycles[k - 1]));
  endfunction

  // RESETS
  // offer_frame queues a frame two cycles before the end, so its first word is
  // offered in the first cycle after the reset.
  task automatic core_reset_pulse(input bit offer_frame = 1'b0, input int length = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    input_queue.delete();
    core_reset_time = $realtime;
    repeat (length - 2)
      @(negedge clk);
    if (offer_frame)
      queue_frame(FRAME_QAM, 100);
    repeat (2)
      @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Allow a number of rising clk edges, then hold clk low.
  task automatic clock_pulses(input int count);
    clock_edges = count;
    wait (clock_edges == 0);
  endtask

  // Release rst_n with clk held low and let the edges through one by one.
  // One edge short of the synchronizer and the pipe the core must still
  // refuse STATUS, and one edge later accept it once the APB side has had
  // 4 apb_pclk to see it. The read then waits for the first snapshot, which
  // the core takes SNAPSHOT_EDGES later, so it must still be waiting one edge
  // short of that. With test_mode high the synchronizer is passed straight
  // through, which leaves the pipe.
  task automatic check_reset_release(input bit bypass);
    logic [31:0] data;
    logic error;
    int edges;
    bit done;
    realtime last_edge;
    edges = bypass ? RELEASE_EDGES - SYNC_EDGES : RELEASE_EDGES;
    @(negedge clk);
    test_mode = bypass;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    clock_edges = 0;
    rst_n = 1'b1;
    core_release_time = $realtime;
    clock_pulses(edges - 1);
    repeat (8)
      @(negedge apb_pclk);
    apb_expect_error(1'b0, ADDR_STATUS);
    clock_pulses(1);
    repeat (4)
      @(negedge apb_pclk);
    done = 1'b0;
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
        done = 1'b1;
      end
      begin
        repeat (STOPPED_WAIT_PCLK)
          @(negedge apb_pclk);
        if (done)
          fail($sformatf("STATUS read ended with clk stopped after release (test_mode %b)", bypass));
        clock_pulses(SNAPSHOT_EDGES - 1);
        repeat (STOPPED_WAIT_PCLK)
          @(negedge apb_pclk);
        if (done)
          fail($sformatf("STATUS read ended %0d clk edges after the core left reset (test_mode %b)",
                         SNAPSHOT_EDGES - 1, bypass));
        clock_pulses(1);
        last_edge = $realtime;
        while (!done && $realtime < last_edge + SNAPSHOT_PCLK * PCLK_PERIOD_NS)
          @(negedge apb_pclk);
        if (!done)
          fail($sformatf("STATUS read still waiting %0d apb_pclk after the snapshot edge (test_mode %b)",
                         SNAPSHOT_PCLK, bypass));
      end
    join
    if (error !== 1'b0)
      fail($sformatf("STATUS refused %0d clk edges after rst_n rose (test_mode %b)", edges, bypass));
    else if (data[1] !== 1'b1 || data[8:4] !== '0)
      fail($sformatf("first STATUS after core reset reads %h (test_mode %b)", data, bypass));
    clock_edges = -1;
    core_cycles(4);
    test_mode = 1'b0;
  endtask

  task automatic apb_reset_pulse();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    shadow_defaults();
    repeat (APB_RESET_CYCLES)
      @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release_time = $realtime;
    apb_release_cycle = apb_cycle;
  endtask

  // Access a core register where the APB side must see the core in reset, and
  // an ordinary one before it. The window starts once the reset can have crossed
  // (4 apb_pclk plus 5 clk) and the access ends before rst_n rises.
  task automatic access_during_core_reset(input int which);
    realtime window;
    apb_read_expect(ADDR_CANDIDATE0 + 12'(4 * (which % 4)), {16'h0, reg_candidate[which % 4]}, 32'hFFFF);
    window = core_reset_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns;
    @(negedge apb_pclk);
    while ($realtime < window)
      @(negedge apb_pclk);
    case (which % 4)
      0: apb_expect_error(1'b0, ADDR_STATUS, '0, 1'b1);
      1: apb_expect_error(1'b0, ADDR_CLIP_ACTIVE, '0, 1'b1);
      2: apb_expect_error(1'b1, ADDR_BIST_CONTROL, 32'h1, 1'b1);
      default: apb_expect_error(1'b0, ADDR_BIST_STATUS, '0, 1'b1);
    endcase
    if ($realtime > core_reset_time + CORE_RESET_CYCLES * period_ns)
      fail("access in core reset ended after rst_n rose");
  endtask

  // Read STATUS from the first apb_pclk cycle after rst_n rises. pslverr is
  // allowed until 4 apb_pclk plus 5 clk have passed, OKAY after that.
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic error;
    realtime started;
    realtime limit;
    limit = core_release_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns;
    @(negedge apb_pclk);
    for (int k = 0; k < 8; k++) begin
      started = $realtime;
      apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
      if (error === 1'b1 && started >= limit)
        fail("STATUS still refused after the core left reset");
      if (error === 1'b1 && data !== '0)
        fail("refused STATUS read returned data");
      if (error === 1'b0)
        break;
    end
    if (error !== 1'b0)
      fail("STATUS never readable after core reset");
  endtask

  // Back-to-back STATUS reads from the first apb_pclk cycle after rst_n rises,
  // with no input offered. pslverr is allowed until the APB side can see the
  // core out of reset, every read waits at most STATUS_WAIT_PCLK, and every
  // read that completes shows the empty buffer of the reset core.
  task automatic status_reads_after_core_reset();
    logic [31:0] data;
    logic error;
    realtime started;
    realtime visible;
    int waits;
    int good;
    visible = core_release_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns;
    good = 0;
    @(negedge apb_pclk);
    while (good < 4) begin
      started = $realtime;
      apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
      waits = int'(($realtime - started) / PCLK_PERIOD_NS) - 2;
      if (waits > STATUS_WAIT_PCLK)
        fail($sformatf("STATUS read %0.1f ns after core reset waited %0d apb_pclk", started - core_release_time, waits));
      if (error === 1'b1) begin
        if (started >= visible)
          fail($sformatf("STATUS refused %0.1f ns after core reset", started - core_release_time));
        if (data !== '0)
          fail($sformatf("refused STATUS read returned %h", data));
      end else begin
        good++;
        if (data[1] !== 1'b1 || data[2] !== 1'b0 || data[8:4] !== '0)
          fail($sformatf("STATUS reads %h %0.1f ns after core reset, a value from before it", data,
                         started - core_release_time));
      end
      if (good == 0 && $realtime > visible + (STATUS_WAIT_PCLK + 4) * PCLK_PERIOD_NS) begin
        fail("STATUS never readable after core reset");
        break;
      end
    end
  endtask

  // TESTS
  task automatic start_bench();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    shadow_defaults();
    commit_settings();
    core_cycles(20);
    monitor_on = 1'b1;
    core_reset_length = 1;
    repeat (6)
      @(negedge apb_pclk);
    apb_presetn = 1'b1;
    while (cycle < 48)
      @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    check_register_defaults();
    check_unused_addresses();
    wait_ready();
  endtask

  task automatic finish_bench();
    feeding = 1'b0;
    wait_outputs_done();
    if (frame_open)
      fail($sformatf("a frame was left open with %0d words", frame_fill));
    if (frames_checked == 0)
      fail("no frame was checked");
    check_error_register();
    check_idle_status();
    check_product_registers();
    $display("test %s: %0d frames checked, %0d samples clipped, %0d words accepted, %0d stalled cycles, %0d cycles",
             test_name, frames_checked, clipped_samples, words_accepted, stall_cycles, cycle);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $fatal(1, "cfr_tb: errors");
    end
    $finish;
  endtask

  // Every run ends on the product's ID, and on release 3.0 with PARITY clear.
  task automatic check_product_registers();
    apb_read_expect(ADDR_ID, SLICE_ID);
    if (PARITY_PRODUCT)
      apb_read_expect(PARITY_REGISTER_ADDRESS, 32'h0);
    else
      unused_access(1'b0, FIRST_UNUSED);
  endtask

  task automatic test_workload();
    longint total;
    longint intervals;
    int steady_from;
    int last;
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;
    queue_frame(FRAME_QAM, 100);
    queue_frame(FRAME_QAM, 100);
    for (int f = 0; f < 8; f++)
      queue_frame(FRAME_QAM, 85);
    wait_frames_checked(2);
    read_status(run, empty, bist_busy, buffered);
    if (run !== 1'b1 || empty !== 1'b0 || buffered == 0)
      fail($sformatf("busy STATUS: run %b empty %b buffered %0d", run, empty, buffered));
    wait_outputs_done();
    steady_from = 3;
    last = first_cycles.size() - 1;
    total = first_cycles[last] - first_cycles[steady_from];
    intervals = longint'(last) - longint'(steady_from);
    if (total % intervals == 0)
      $display("FIGURE frame_cycles %0d", total / intervals);
    else
      $display("FIGURE frame_cycles %0.2f", real'(total) / intervals);
    if (total > longint'(intervals) * FRAME_CYCLES)
      fail("sustained workload leaves frames slower than one per frame period");
  endtask

  task automatic test_virus();
    longint seen;
    apb_write(ADDR_CLIP_LEVEL, 32'h0);
    apb_read_expect(ADDR_CLIP_LEVEL, CLIP_FLOOR, 32'h7FFF);
    wait_clip_active(CLIP_FLOOR, seen);
    commit_settings();
    for (int f = 0; f < 14; f++)
      queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
    check_cadence(0, first_cycles.size() - 1);
    if (clipped_samples < 14 * FRAME_SAMPLES / 4)
      fail($sformatf("only %0d samples clipped", clipped_samples));
  endtask

  task automatic test_backtoback();
    logic [15:0] tables [4];
    random_tables(tables);
    settle_settings(tables, 3500);
    for (int f = 0; f < 8; f++)
      queue_frame(f % 3 == 2 ? FRAME_FULL : FRAME_QAM, 100);
    wait_outputs_done();
    check_cadence(0, first_cycles.size() - 1);
  endtask

  task automatic test_late_last();
    logic [15:0] tables [4];
    random_tables(tables);
    settle_settings(tables, 3000);
    for (int f = 0; f < 6; f++)
      queue_frame(f % 2 == 0 ? FRAME_QAM : FRAME_FULL, 100, 1'b1);
    wait_outputs_done();
    check_cadence(0, first_cycles.size() - 1);
  endtask

  // new clip level at each out_first
  task automatic clip_writer(input int levels [8]);
    int seen_frames;
    int next;
    seen_frames = first_cycles.size();
    next = 0;
    while (feeding) begin
      if (first_cycles.size() > seen_frames) begin
        seen_frames = first_cycles.size();
        apb_write(ADDR_CLIP_LEVEL, levels[next % 8]);
        next++;
      end
      @(negedge clk);
    end
  endtask

  task automatic test_unlike_gap();
    int levels [8];
    levels = '{1024, 6000, 1800, 30000, 1300, 2600, 1100, 4000};
    feeding = 1'b1;
    fork
      clip_writer(levels);
    join_none

    // unlike neighbours, back to back
    queue_frame(FRAME_SILENT, 100);
    queue_frame(FRAME_FULL, 100);
    queue_frame(FRAME_ONE_LANE, 100, 1'b0, 1);
    queue_frame(FRAME_HALF, 100);
    queue_frame(FRAME_NEGATIVE, 100);
    queue_frame(FRAME_SILENT, 100);
    queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
    check_cadence(0, first_cycles.size() - 1);

    // lone frames, each flushed by the gap after it
    queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
    queue_frame(FRAME_ONE_LANE, 85, 1'b0, 6);
    queue_frame(FRAME_CORNER, 100);
    wait_outputs_done();
    feeding = 1'b0;
    core_cycles(4);
  endtask

  // random sets in mid-traffic
  task automatic settings_writer(input int count);
    logic [15:0] tables [4];
    for (int k = 0; k < count; k++) begin
      core_cycles(random_range(100, 400));
      random_tables(tables);
      if (k % 3 == 0)
        write_settings(tables, random_range(1024, 3500));
      else if (k % 3 == 1) begin
        apb_write(ADDR_CLIP_LEVEL, random_range(0, 3500));
        apb_write(ADDR_CLIP_LEVEL, random_range(1024, 3500));
      end else
        apb_write(ADDR_CANDIDATE0 + 12'(4 * random_range(0, 3)), {16'h0, tables[0]});
    end
  endtask

  task automatic test_settings();
    logic [15:0] tables [4];
    logic [31:0] words [FRAME_WORDS];
    longint seen;
    int checked;
    int stalls_before;
    int most_buffered;
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;

    // sets written in mid-traffic
    for (int f = 0; f < 8; f++)
      queue_frame(FRAME_FULL, 85);
    settings_writer(10);
    wait_outputs_done();
    wait_clip_active(reg_clip, seen);
    commit_settings();

    // sym_first in an open frame: the word is stored as the next word, so the
    // frame still ends at its 256th word, and the rest of the new frame has no
    // sym_first and is dropped.
    queue_frame(FRAME_QAM, 100);
    make_frame(FRAME_FULL, words);
    queue_words(words, 100, 1'b0, 97);
    queue_frame(FRAME_FULL, 100);
    make_frame(FRAME_FULL, words);
    queue_words(words, 100, 1'b0, 200);
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
    check_error_register();
    apb_write(ADDR_ERROR, 32'h1);
    apb_read_expect(ADDR_ERROR, 32'h2, 32'h3);
    apb_write(ADDR_ERROR, 32'h2);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);

    // sym_first missing: the words are dropped
    queue_frame(FRAME_QAM, 100);
    make_frame(FRAME_FULL, words);
    queue_words(words, 100, 1'b0, 5, 1'b0);
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
    check_error_register();
    apb_write(ADDR_ERROR, 32'h3);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);

    // A stray start on lane 0's word 8 to 14 of the third frame. After an
    // idle gap the first frame's transmit pass starts a fixed time after its
    // last word, so the stray word is written at each offset of that pass's
    // read burst in lane 0.
    for (int j = 8; j <= 14; j++) begin
      queue_frame(FRAME_QAM, 100);
      queue_frame(FRAME_QAM, 100);
      make_frame(FRAME_FULL, words);
      queue_words(words, 100, 1'b0, LANES * j);
      queue_frame(FRAME_FULL, 100);
      wait_outputs_done();
    end
    check_error_register();
    apb_write(ADDR_ERROR, 32'h3);

    // buffer full
    random_tables(tables);
    settle_settings(tables, 3000);
    stalls_before = stall_cycles;
    checked = frames_checked;
    for (int f = 0; f < 72; f++)
      queue_frame(FRAME_QAM, 100);
    most_buffered = 0;
    while (input_queue.size() > 0) begin
      read_status(run, empty, bist_busy, buffered);
      if (buffered > most_buffered)
        most_buffered = buffered;
      repeat (40)
        @(negedge apb_pclk);
    end
    if (most_buffered < 8)
      fail($sformatf("STATUS never showed more than %0d frames buffered", most_buffered));
    wait_outputs_done(40000);
    if (stall_cycles == stalls_before)
      fail("sym_ready never fell with the buffer full");
    if (frames_checked != checked + 72)
      fail($sformatf("%0d of 72 frames checked", frames_checked - checked));
  endtask

  task automatic test_core_reset();
    logic [15:0] tables [4];
    longint seen;
    int level;
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;

    random_tables(tables);
    settle_settings(tables, 2900);

    // reset in mid-traffic
    for (int f = 0; f < 6; f++)
      queue_frame(FRAME_QAM, 100);
    wait_frames_checked(1);
    while (!(capturing && frame_open))
      @(negedge clk);
    fork
      core_reset_pulse(1'b1);
      access_during_core_reset(0);
    join
    queue_frame(FRAME_FULL, 100);
    access_after_core_reset();
    check_ready_delay();
    wait_clip_active(2900, seen);
    apb_read_expect(ADDR_CANDIDATE2, {16'h0, tables[2]}, 32'hFFFF);
    wait_outputs_done();

    // status reads from the first cycle after a reset in mid-traffic, at
    // four phases of rst_n against apb_pclk
    for (int phase = 0; phase < 4; phase++) begin
      for (int f = 0; f < 2; f++)
        queue_frame(FRAME_QAM, 100);
      for (int k = 0; k < 400; k++) begin
        read_status(run, empty, bist_busy, buffered);
        if (empty === 1'b0 && buffered > 0)
          break;
      end
      if (empty !== 1'b0 || buffered == 0)
        fail("STATUS never showed a buffered frame before the core reset");
      core_cycles(phase);
      core_reset_pulse();
      status_reads_after_core_reset();
      check_ready_delay();
    end

    // reset in each cycle of a settings transfer
    for (int offset = 0; offset < 24; offset++) begin
      level = 1100 + 97 * offset;
      apb_write(ADDR_CLIP_LEVEL, level);
      core_cycles(offset);
      fork
        core_reset_pulse();
        access_during_core_reset(offset + 1);
      join
      check_ready_delay();
      wait_clip_active(level, seen);
    end

    // exact release, in func and in test mode
    check_reset_release(1'b0);
    check_reset_release(1'b1);
    wait_ready();

    commit_settings();
    queue_frame(FRAME_FULL, 100);
    queue_frame(FRAME_FULL, 85);
    wait_outputs_done();
  endtask

  // Poll CLIP_ACTIVE after an APB reset: old, in flight or default, in that
  // order, never anything else, ending at the default.
  task automatic watch_clip_after_apb_reset(input int old_level, input int new_level);
    logic [31:0] data;
    int stage;
    int value;
    realtime give_up;
    stage = 0;
    give_up = $realtime + 160 * PCLK_PERIOD_NS;
    while (stage < 2) begin
      apb_read(ADDR_CLIP_ACTIVE, data);
      value = int'(data[14:0]);
      if (value == CLIP_DEFAULT)
        stage = 2;
      else if (value == new_level && stage <= 1)
        stage = 1;
      else if (!(value == old_level && stage == 0))
        fail($sformatf("CLIP_ACTIVE reads %0d after APB reset (old %0d, in flight %0d)", value, old_level, new_level));
      if ($realtime > give_up) begin
        fail("defaults never reached the core after APB reset");
        return;
      end
    end
  endtask

  task automatic test_apb_reset();
    logic [15:0] tables [4];
    logic [31:0] data;
    logic error;
    longint seen;
    int old_level;
    int new_level;
    int first_frame;
    realtime started;

    random_tables(tables);
    settle_settings(tables, 2600);
    start_feeding(FRAME_FULL, 100);
    wait_frames_checked(2);
    first_frame = first_cycles.size() - 1;

    // reset in mid-traffic with an access waiting through it
    fork
      apb_reset_pulse();
      begin
        repeat (2)
          @(negedge apb_pclk);
        started = $realtime;
        apb_access(1'b0, ADDR_CONTROL, '0, data, error);
        if (error !== 1'b0 || data[0] !== 1'b1)
          fail($sformatf("access held by APB reset: pslverr %b data %h", error, data));
        if (apb_release_time < started || $realtime < apb_release_time + 2 * PCLK_PERIOD_NS)
          fail("access completed before the APB reset synchronizer released");
      end
    join
    wait_clip_active(CLIP_DEFAULT, seen);
    commit_settings_at(seen);
    wait_frames_checked(frames_checked + 2);
    random_tables(tables);
    settle_settings_at(tables, 2700);

    // reset in mid-traffic, access in the first cycle after it
    apb_reset_pulse();
    apb_access(1'b0, ADDR_ID, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== SLICE_ID)
      fail($sformatf("first access after APB reset: pslverr %b data %h", error, data));
    apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
    apb_read_expect(ADDR_CANDIDATE0, {16'h0, CANDIDATE0_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE1, {16'h0, CANDIDATE1_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE2, {16'h0, CANDIDATE2_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE3, {16'h0, CANDIDATE3_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, CLIP_DEFAULT, 32'h7FFF);
    wait_clip_active(CLIP_DEFAULT, seen);
    commit_settings_at(seen);
    wait_frames_checked(frames_checked + 3);

    // reset in each cycle of a settings transfer
    for (int offset = 0; offset < 8; offset++) begin
      old_level = 1500 + 50 * offset;
      new_level = 2400 + 50 * offset;
      random_tables(tables);
      settle_settings_at(tables, old_level);
      random_tables(tables);
      write_settings(tables, new_level);
      repeat (offset)
        @(negedge apb_pclk);
      apb_reset_pulse();
      watch_clip_after_apb_reset(old_level, new_level);
      commit_settings_at(cycle);
    end
    wait_frames_checked(frames_checked + 2);
    feeding = 1'b0;
    wait_outputs_done();
    check_cadence(first_frame, first_cycles.size() - 1);
  endtask

  task automatic test_both_resets();
    logic [15:0] tables [4];
    longint seen;
    frame_kind_t kinds [4];
    kinds = '{FRAME_QAM, FRAME_FULL, FRAME_CORNER, FRAME_HALF};

    // random traffic and settings
    random_tables(tables);
    write_settings(tables, random_range(1024, 8000));
    for (int f = 0; f < 4; f++)
      queue_frame(kinds[random_range(0, 3)], random_range(70, 100));
    core_cycles(random_range(300, 2000));

    // both resets at their minimum lengths
    @(negedge clk);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    input_queue.delete();
    shadow_defaults();
    fork
      begin
        repeat (CORE_RESET_CYCLES)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES)
          @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    commit_settings();
    apb_read_expect(ADDR_ID, SLICE_ID);
    apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
    apb_read_expect(ADDR_CANDIDATE1, {16'h0, CANDIDATE1_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, CLIP_DEFAULT, 32'h7FFF);
    wait_clip_active(CLIP_DEFAULT, seen);
    wait_ready();
    check_idle_status();
    for (int f = 0; f < 3; f++)
      queue_frame(kinds[random_range(0, 3)], random_range(70, 100));
    wait_outputs_done();
  endtask

  // The status can still show the last run's outcome just after a start.
  task automatic wait_bist_outcome(output logic [31:0] data, output bit busy_seen);
    realtime give_up;
    busy_seen = 1'b0;
    give_up = $realtime + 20000.0 * period_ns;
    forever begin
      apb_read(ADDR_BIST_STATUS, data);
      if (data[0] === 1'b1)
        busy_seen = 1'b1;
      if (busy_seen && data[0] === 1'b0 && data[1] === 1'b1)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("BIST never finished, BIST_STATUS %h", data));
        break;
      end
    end
  endtask

  task automatic expect_refused();
    logic [31:0] data;
    repeat (STATUS_SETTLE_PCLK)
      @(negedge apb_pclk);
    apb_read(ADDR_BIST_STATUS, data);
    if (data[3] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("BIST start not refused, BIST_STATUS %h", data));
  endtask

  // The outcome shows no sooner than March C- allows. The slack covers the
  // start crossing (30 apb_pclk at most), a status at most 10 apb_pclk old
  // and the polling reads.
  function automatic void check_bist_outcome(logic [31:0] data, realtime started, logic [15:0] fail_map);
    realtime took;
    took = $realtime - started;
    if (data[2] !== (fail_map == 16'h0) || data[3] !== 1'b0 || data[31:16] !== fail_map)
      fail($sformatf("BIST outcome: BIST_STATUS %h, expected fail map %h", data, fail_map));
    if (took < BIST_CYCLES * period_ns)
      fail($sformatf("BIST finished %0.1f ns after its start, too soon for March C-", took));
    if (took > BIST_CYCLES * period_ns + BIST_SLACK_PCLK * PCLK_PERIOD_NS)
      fail($sformatf("BIST outcome seen %0.1f ns after its start, later than March C- and the crossings allow", took));
  endfunction

  // Fail map of the faults that +sram_stuck_bit plants, and on release 3.0
  // of the parity bit that +sram_stuck_parity holds in lane 2's SRAM 1.
  function automatic logic [15:0] planted_fail_map();
    logic [15:0] fail_map;
    fail_map = 16'h0000;
    if ($test$plusargs("sram_stuck_bit")) begin
      fail_map = 16'h0003;
      for (int lane = 1; lane < LANES; lane++)
        fail_map[2 * lane + lane % 2] = 1'b1;
    end
    if (PARITY_PRODUCT && $test$plusargs("sram_stuck_parity"))
      fail_map[parity_bit(2, 1)] = 1'b1;
    return fail_map;
  endfunction

  // start_now writes the start in the cycle the caller is in, straight after
  // an access of its own.
  task automatic run_bist(input logic [15:0] fail_map, input bit start_now = 1'b0);
    logic [31:0] data;
    logic error;
    realtime started;
    bit busy_seen;
    bist_window = 1'b1;
    apb_access(1'b1, ADDR_BIST_CONTROL, 32'h1, data, error, start_now);
    started = $realtime;
    if (error !== 1'b0)
      fail("BIST start ended with pslverr");
    wait_bist_outcome(data, busy_seen);
    bist_window = 1'b0;
    check_bist_outcome(data, started, fail_map);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic error;
    realtime started;
    bit busy_seen;
    bit run;
    bit empty;
    bit bist_busy;
    int buffered;

    // refused with run high
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    expect_refused();

    // refused with a frame buffered
    queue_frame(FRAME_QAM, 100);
    wait_input_drained();
    apb_write(ADDR_CONTROL, 32'h0);
    for (int k = 0; k < 20; k++) begin
      read_status(run, empty, bist_busy, buffered);
      if (run === 1'b0)
        break;
    end
    if (run !== 1'b0 || expected_frames.size() == 0)
      fail("run did not fall in the core while the frame was buffered");
    if (empty !== 1'b0)
      fail("STATUS shows empty with a frame buffered");
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    expect_refused();
    wait_outputs_done();
    check_idle_status();

    // start while the core is in reset
    fork
      core_reset_pulse();
      access_during_core_reset(2);
    join
    core_cycles(200);
    if (sym_ready !== 1'b0)
      fail("sym_ready high after core reset with run low");

    // a run that passes
    check_idle_status();
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    started = $realtime;
    queue_frame(FRAME_QAM, 100);
    apb_access(1'b1, ADDR_CONTROL, 32'h1, data, error);
    if (error !== 1'b1)
      fail("CONTROL write during BIST ended without pslverr");

    // a second start while BIST runs is ignored, whatever the response
    apb_access(1'b1, ADDR_BIST_CONTROL, 32'h1, data, error);
    repeat (STATUS_SETTLE_PCLK)
      @(negedge apb_pclk);
    read_status(run, empty, bist_busy, buffered);
    if (run !== 1'b0 || bist_busy !== 1'b1)
      fail($sformatf("STATUS during BIST: run %b bist_busy %b", run, bist_busy));
    wait_bist_outcome(data, busy_seen);
    bist_window = 1'b0;
    if (!busy_seen)
      fail("BIST_STATUS never showed busy");
    check_bist_outcome(data, started, 16'h0);
    apb_read_expect(ADDR_CONTROL, 32'h0, 32'h1);

    // a second run straight after, from the state the first one left
    run_bist(16'h0);

    // A start right behind a settings write, with no idle cycle between the
    // two and with one or two, is not lost. With none it is written in the
    // cycle the crossing loads the set, so it goes with the next one.
    for (int gap = 0; gap < 3; gap++) begin
      apb_write(ADDR_CLIP_LEVEL, reg_clip);
      repeat (gap)
        @(negedge apb_pclk);
      run_bist(16'h0, 1'b1);
    end

    // A start accepted just as a core reset begins is still crossing during
    // the reset. It runs after the reset, and CONTROL stays locked until its
    // outcome shows.
    @(negedge apb_pclk);
    bist_window = 1'b1;
    fork
      core_reset_pulse();
      apb_access(1'b1, ADDR_BIST_CONTROL, 32'h1, data, error, 1'b1);
    join
    if (error !== 1'b0)
      fail("BIST start written as the core reset began ended with pslverr");
    wait_core_visible();
    apb_access(1'b1, ADDR_CONTROL, 32'h1, data, error);
    if (error !== 1'b1)
      fail("CONTROL write before the outcome of a start from before the core reset ended without pslverr");
    wait_bist_outcome(data, busy_seen);
    bist_window = 1'b0;
    if (!busy_seen)
      fail("the start from before the core reset never ran");
    check_bist_outcome(data, core_release_time, 16'h0);
    apb_read_expect(ADDR_CONTROL, 32'h0, 32'h1);

    // back to traffic
    apb_write(ADDR_CONTROL, 32'h1);
    queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
  endtask

  // Each run must fail on exactly the macros with a planted fault. The two
  // frames after it use the first two slots, whose words the faults spare
  // or, in lane 0, hold at a bit that frames of -8 symbols leave at 0, so
  // on release 3.0 they raise no parity event.
  task automatic test_bist_fault();
    if (planted_fail_map() == 16'h0)
      fail("test bist_fault needs +sram_stuck_bit, or +sram_stuck_parity on release 3.0");
    apb_write(ADDR_CONTROL, 32'h0);
    check_idle_status();
    run_bist(planted_fail_map());
    run_bist(planted_fail_map());
    apb_write(ADDR_CONTROL, 32'h1);
    queue_frame(FRAME_NEGATIVE, 100);
    queue_frame(FRAME_SILENT, 100);
    wait_outputs_done();
  endtask

  // In a capture (test_mode high, scan_en low) the SRAMs are not clocked while
  // the distributor and the write queues run on, so the frame offered then is
  // lost and its slot keeps the frame stored there before. Writes still queued
  // when test_mode falls do reach the SRAMs, so the frame ends with the last
  // CAPTURE_KEPT words of the stored one.
  task automatic capture_frame(input logic [31:0] stored [FRAME_WORDS]);
    logic [31:0] words [FRAME_WORDS];
    cfr_frame stored_frame;
    make_frame(FRAME_FULL, words);
    for (int w = 0; w < FRAME_WORDS; w++)
      if (w >= FRAME_WORDS - CAPTURE_KEPT)
        words[w] = stored[w];
      else if (words[w] == stored[w])
        words[w] = ~stored[w];
    @(negedge clk);
    test_mode = 1'b1;
    queue_words(words, 100);
    wait_input_drained();
    test_mode = 1'b0;
    stored_frame = new(stored, expected_frames[expected_frames.size() - 1].id);
    expected_frames[expected_frames.size() - 1] = stored_frame;
    wait_outputs_done();
  endtask

  // A core reset first, so that the two captured frames take slots 0 and 1,
  // one in each SRAM of every lane, whatever ran before.
  task automatic test_capture();
    logic [31:0] stored [FRAME_WORDS];
    core_reset_pulse();
    wait_ready();

    // the same frame in every slot
    make_frame(FRAME_QAM, stored);
    for (int f = 0; f < SLOTS; f++)
      queue_words(stored, 100);
    wait_outputs_done();

    // a different frame offered in test mode, into slot 0 and then slot 1
    capture_frame(stored);
    capture_frame(stored);

    // writes reach the slots again
    queue_frame(FRAME_FULL, 100);
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
  endtask

  // Once the APB side can see the core in reset, and from the first apb_pclk
  // cycle after rst_n rises.
  task automatic unused_during_core_reset();
    @(negedge apb_pclk);
    while ($realtime < core_reset_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns)
      @(negedge apb_pclk);
    unused_access(1'b0, 12'h040, 1'b1);
    unused_access(1'b1, FIRST_UNUSED, 1'b1);
    unused_access(1'b0, 12'hFF8, 1'b1);
    if (rst_n !== 1'b0)
      fail("unused address accesses in core reset ended after rst_n rose");
    wait (rst_n === 1'b1);
    @(negedge apb_pclk);
    unused_access(1'b1, 12'h03C, 1'b1);
    unused_access(1'b0, 12'h02C, 1'b1);
  endtask

  // ERROR.first_missing set, settings and run away from their defaults
  task automatic leave_defaults(input int clip_level);
    logic [15:0] tables [4];
    logic [31:0] words [FRAME_WORDS];
    wait_ready();
    make_frame(FRAME_QAM, words);
    queue_words(words, 100, 1'b0, 3, 1'b0);
    wait_input_drained();
    random_tables(tables);
    settle_settings(tables, clip_level);
    apb_write(ADDR_CONTROL, 32'h0);
  endtask

  // An access to an unused address must not reach any register, so every
  // register is first moved away from its default.
  task automatic test_unused();
    realtime started;

    leave_defaults(2345);
    check_every_register();

    // unused addresses read 0 and take no write, misaligned ones end with pslverr
    for (int k = 0; k < $size(UNUSED_ADDRESSES); k++) begin
      unused_access(1'b0, UNUSED_ADDRESSES[k]);
      unused_access(1'b1, UNUSED_ADDRESSES[k]);
    end
    for (int k = 0; k < $size(MISALIGNED_ADDRESSES); k++) begin
      apb_expect_error(1'b0, MISALIGNED_ADDRESSES[k]);
      apb_expect_error(1'b1, MISALIGNED_ADDRESSES[k], '1);
    end
    check_every_register();

    // held by an APB reset
    fork
      apb_reset_pulse();
      begin
        repeat (2)
          @(negedge apb_pclk);
        started = $realtime;
        unused_access(1'b0, 12'h038);
        if (apb_release_time < started || $realtime < apb_release_time + 2 * PCLK_PERIOD_NS)
          fail("unused address access completed before the APB reset synchronizer released");
      end
    join
    leave_defaults(5432);

    // in the first cycle after an APB reset
    apb_reset_pulse();
    unused_access(1'b1, 12'hFFC, 1'b1);
    if ($realtime < apb_release_time + 2 * PCLK_PERIOD_NS)
      fail("unused address access completed before the APB reset synchronizer released");
    unused_access(1'b0, 12'h100, 1'b1);
    check_every_register();
    leave_defaults(1999);

    // in a core reset and in the first cycle after it
    fork
      core_reset_pulse(1'b0, 2 * CORE_RESET_CYCLES);
      unused_during_core_reset();
    join
    wait_core_visible();
    check_every_register();

    // traffic again
    apb_write(ADDR_CONTROL, 32'h1);
    wait_ready();
    queue_frame(FRAME_FULL, 100);
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
    check_every_register();
  endtask

  // STATUS frames buffered against the frames the bench has seen complete
  // and not yet leave. A frame completed or gone within COUNT_AGE_PCLK of the
  // read may still show as before.
  task automatic check_frame_count(output int buffered);
    bit run;
    bit empty;
    bit bist_busy;
    longint started;
    longint age;
    int lowest;
    int highest;
    started = cycle;
    read_status(run, empty, bist_busy, buffered);
    age = longint'(COUNT_AGE_PCLK * PCLK_PERIOD_NS / period_ns);
    highest = expected_frames.size();
    lowest = expected_frames.size() - (capturing ? 1 : 0);
    if (frame_left_cycle > started - age)
      highest++;
    if (frame_done_cycle > started - age)
      lowest--;
    if (buffered < lowest || buffered > highest || buffered > SLOTS)
      fail($sformatf("STATUS shows %0d frames buffered, expected %0d to %0d", buffered, lowest, highest));
  endtask

  // The reader runs beside the input until count_reading falls, and keeps the
  // largest count it saw in count_most.
  bit count_reading;
  int count_most;

  task automatic count_reader();
    int buffered;
    while (count_reading) begin
      check_frame_count(buffered);
      if (buffered > count_most)
        count_most = buffered;
      repeat (16)
        @(negedge apb_pclk);
    end
  endtask

  // Frame with sym_first on word 0 and on each stray word.
  function automatic void queue_stray_frame(frame_kind_t kind, int stray [$], int count = FRAME_WORDS);
    logic [31:0] words [FRAME_WORDS];
    int from;
    make_frame(kind, words);
    from = input_queue.size();
    queue_words(words, 100, 1'b0, count);
    foreach (stray[k])
      input_queue[from + stray[k]].first = 1'b1;
  endfunction

  // A case that leaves the bench and the slice out of step ends with a core
  // reset, so that the next case starts clean.
  task automatic end_stray_case();
    wait_outputs_done();
    check_error_register();
    if ((expect_error & 2) == 0)
      fail("no stray start in the case");
    apb_write(ADDR_ERROR, 32'h3);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
    check_idle_status();
    if (expected_frames.size() > 0 || frame_open) begin
      core_reset_pulse();
      wait_ready();
    end
  endtask

  task automatic test_stray();
    logic [15:0] tables [4];
    int buffered;
    int stalls_before;
    int waited;
    int no_words [$];

    random_tables(tables);
    settle_settings(tables, 3000);

    // on the word after the opening word
    queue_frame(FRAME_QAM, 100);
    queue_stray_frame(FRAME_FULL, '{1});
    queue_frame(FRAME_QAM, 100);
    end_stray_case();

    // on a middle word, where a new frame cuts a short one
    queue_stray_frame(FRAME_FULL, no_words, 128);
    queue_frame(FRAME_FULL, 100);
    queue_frame(FRAME_QAM, 100);
    end_stray_case();

    // on the last word, which must end the frame with nothing behind it
    queue_stray_frame(FRAME_FULL, '{FRAME_WORDS - 1});
    wait_input_drained();
    repeat (COUNT_AGE_PCLK + 4)
      @(negedge apb_pclk);
    check_frame_count(buffered);
    end_stray_case();

    // two in one frame
    queue_stray_frame(FRAME_CORNER, '{40, 201});
    queue_frame(FRAME_FULL, 100);
    end_stray_case();

    // In a frame that waited for a slot, so every slot is taken. The first
    // stall before a word 0 shows the buffer full.
    stalls_before = stall_cycles;
    count_most = 0;
    count_reading = 1'b1;
    fork
      count_reader();
    join_none
    waited = 0;
    while (stall_cycles == stalls_before && waited < 100 * FRAME_CYCLES) begin
      if (input_queue.size() < 2 * FRAME_WORDS)
        queue_frame(FRAME_QAM, 100);
      @(negedge clk);
      waited++;
    end
    if (stall_cycles == stalls_before)
      fail("sym_ready never fell before a frame start");
    else if (frame_open || input_queue[0].first !== 1'b1)
      fail("stall not on the first word of a frame");
    input_queue[FRAME_WORDS / 2].first = 1'b1;
    wait_input_drained();
    repeat (COUNT_AGE_PCLK)
      @(negedge apb_pclk);
    count_reading = 1'b0;
    wait_outputs_done(SLOTS * FRAME_CYCLES + 4000);
    if (count_most < SLOTS - 1)
      fail($sformatf("STATUS never showed more than %0d frames buffered", count_most));
    end_stray_case();
  endtask

  task automatic test_corners();
    logic [15:0] tables [4];
    logic [15:0] turn_table;
    logic [31:0] words [FRAME_WORDS];
    cfr_frame peak;
    int levels [5];
    turn_table = 16'h0;
    levels = '{30000, 1024, 4000, 2047, 1500};
    for (int pass = 0; pass < 5; pass++) begin
      turn_table = {8{2'(pass)}};
      if (pass == 4)
        turn_table = 16'h1BE4;
      for (int c = 0; c < 4; c++)
        tables[c] = turn_table;
      settle_settings(tables, levels[pass]);
      queue_frame(pass % 2 == 0 ? FRAME_NEGATIVE : FRAME_POSITIVE, 100);
      queue_frame(FRAME_CORNER_LANES, 100, 1'b0, pass);
      queue_frame(FRAME_CORNER, 100);
      wait_outputs_done();
    end

    // all lanes aligned at one sample, the largest composite
    make_peak_frame(words);
    peak = new(words);
    turn_table = aligning_table(peak, 5);
    for (int c = 0; c < 4; c++)
      tables[c] = turn_table;
    settle_settings(tables, CLIP_FLOOR);
    queue_words(words, 100);
    wait_outputs_done();
    settle_settings(tables, 30000);
    queue_words(words, 100);
    wait_outputs_done();
  endtask

  task automatic test_mix();
    logic [15:0] tables [4];
    for (int f = 0; f < 10; f++) begin
      case (random_range(0, 5))
        0: queue_frame(FRAME_FULL, random_range(60, 100));
        1: queue_frame(FRAME_CORNER, 100, random_range(0, 1) == 1);
        2: queue_frame(FRAME_ONE_LANE, 100, 1'b0, random_range(0, 7));
        3: begin
          random_tables(tables);
          write_settings(tables, random_range(1024, 6000));
          queue_frame(FRAME_QAM, random_range(80, 100));
        end
        4: begin
          queue_frame(FRAME_QAM, 100);
          wait_outputs_done();
        end
        default: queue_frame(FRAME_HALF, 100);
      endcase
      core_cycles(random_range(0, 300));
    end
    wait_outputs_done();
  endtask

  // WRITES AGAINST THE FILL BURSTS
  // From the second frame on the passes keep the cadence of the first, so g
  // idle cycles ahead of the third frame move every later write g cycles
  // against the passes. Over g from 0 to 15 each lane's writes meet the
  // search and transmit fill bursts on their own SRAM at every offset, the
  // longest waits the write queue can see.
  task automatic test_write_phase();
    int first_frame;
    for (int g = 0; g < 16; g++) begin
      first_frame = first_cycles.size();
      queue_frame(FRAME_QAM, 100);
      queue_frame(FRAME_QAM, 100);
      repeat (g)
        input_queue.push_back('0);
      for (int f = 0; f < 6; f++)
        queue_frame(f % 2 == 0 ? FRAME_FULL : FRAME_QAM, 100);
      wait_outputs_done();
      check_cadence(first_frame, first_cycles.size() - 1);
    end
  endtask

  // FIRST SNAPSHOT AFTER A CORE RESET
  // The holding register takes the status at the snapshot edge and keeps it
  // until the APB side loads it at least two apb_pclk later. Letting clk run
  // a few edges past the snapshot edge, through the edge at which the resent
  // set lands in the core, must not change what the first read returns.
  localparam int SET_EDGES = 4;                    // clk edges after the snapshot edge, past the set's capture
  localparam int SET_WAIT_PCLK = 12;               // apb_pclk with clk stopped, until the set waits at the core
  localparam int SNAPSHOT_CLIP = 2345;

  // Release rst_n with clk stopped and let through all edges but the snapshot
  // edge. Once the set is waiting, read the register and give the snapshot
  // edge and extra edges more while the read waits.
  task automatic read_first_snapshot(input logic [11:0] address, input int extra, output logic [31:0] data);
    logic error;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    clock_edges = 0;
    rst_n = 1'b1;
    core_release_time = $realtime;
    clock_pulses(RELEASE_EDGES + SNAPSHOT_EDGES - 1);
    repeat (SET_WAIT_PCLK)
      @(negedge apb_pclk);
    fork
      apb_access(1'b0, address, '0, data, error, 1'b1);
      begin
        repeat (2)
          @(negedge apb_pclk);
        clock_pulses(1 + extra);
      end
    join
    if (error !== 1'b0)
      fail($sformatf("first %s after the core reset ended with pslverr (%0d edges past the snapshot edge)",
                     access_label(address), extra));
    clock_edges = -1;
    wait_ready();
  endtask

  task automatic test_snapshot_edge();
    logic [15:0] tables [4];
    logic [11:0] addresses [2];
    logic [31:0] reference;
    logic [31:0] data;

    random_tables(tables);
    settle_settings(tables, SNAPSHOT_CLIP);
    wait_outputs_done();

    addresses = '{ADDR_STATUS, ADDR_CLIP_ACTIVE};
    foreach (addresses[a]) begin
      read_first_snapshot(addresses[a], 0, reference);
      if (addresses[a] == ADDR_CLIP_ACTIVE && int'(reference[14:0]) == reg_clip)
        fail("snapshot_edge set up wrongly: the set reached the core before the snapshot edge");
      read_first_snapshot(addresses[a], SET_EDGES, data);
      if (data !== reference)
        fail($sformatf("first %s after the core reset reads %h with clk run %0d edges past the snapshot edge, %h with clk stopped there",
                       access_label(addresses[a]), data, SET_EDGES, reference));
    end

    // traffic again
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
  endtask

  // CORE RESET IN TRAFFIC
  // Called as rst_n falls. The source holds its word through the reset, and
  // two edges before the end a new frame takes its place. rst_n rises as long
  // after the last edge as it fell after the edge before the first.
  task automatic hold_core_reset(input frame_kind_t kind);
    realtime phase;
    phase = $realtime - clk_edge_time;
    repeat (CORE_RESET_CYCLES - 2)
      @(posedge clk);
    input_queue.delete();
    queue_frame(kind, 100);
    repeat (2)
      @(posedge clk);
    /* verilator lint_off ZERODLY */
    #(phase);
    /* verilator lint_on ZERODLY */
    if (reset_edges != CORE_RESET_CYCLES || reset_offers != CORE_RESET_CYCLES)
      fail($sformatf("core reset of %0d clk edges has sym_valid high at %0d", reset_edges, reset_offers));
    rst_n = 1'b1;
    core_release_time = $realtime;
    offer_in_reset = 1'b0;
    waiting_ready = 1'b1;
  endtask

  // STATUS reads from the first apb_pclk cycle after rst_n rises, until one
  // is answered. A refused read began before the APB side saw the core out of
  // reset, so no set had been sent and sym_ready must still have been low at
  // its setup edge. Only valid with no set in flight when the reset came.
  task automatic check_ready_after_release();
    logic [31:0] data;
    logic error;
    realtime setup_edge;
    @(negedge apb_pclk);
    for (int k = 0; k < 16; k++) begin
      setup_edge = $realtime + PCLK_PERIOD_NS / 2.0;
      apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
      if (error !== 1'b1)
        return;
      if (!waiting_ready && ready_rise_time + SAMPLE_LEAD_NS <= setup_edge)
        fail($sformatf("sym_ready rose %0.2f ns after rst_n, before the APB side saw the core out of reset",
                       ready_rise_time + SAMPLE_LEAD_NS - core_release_time));
    end
    fail("STATUS still refused 16 reads after the core reset");
  endtask

  // Four frames back to back, so that one has left and one is leaving, then
  // the frame that the reset hits, after an idle gap if it comes between
  // frames. The reset's first edge is the one that would take the given word,
  // and rst_n falls just after the edge before it or just before it.
  task automatic reset_on_word(input int word, input bit between, input bit before_edge);
    string sides [2];
    string where;
    int target;
    int checked;

    wait_outputs_done();
    checked = frames_checked;
    target = words_accepted + 4 * FRAME_WORDS + word;
    for (int f = 0; f < 4; f++)
      queue_frame(FRAME_QAM, 100);
    if (!between)
      queue_frame(FRAME_FULL, 100);
    while (words_accepted < target)
      @(posedge clk);
    if (between) begin
      repeat (16)
        @(posedge clk);
      queue_frame(FRAME_FULL, 100);
    end

    // reset
    if (before_edge) begin
      @(negedge clk);
      /* verilator lint_off ZERODLY */
      #(clk_low_ns - RESET_SKEW_NS);
      /* verilator lint_on ZERODLY */
    end else
      #(RESET_SKEW_NS);
    if (sym_ready !== 1'b1 || frames_checked == checked || !capturing)
      fail($sformatf("case set up wrongly: sym_ready %b, %0d frames out, capturing %b as the core reset came",
                     sym_ready, frames_checked - checked, capturing));
    offer_in_reset = 1'b1;
    rst_n = 1'b0;
    core_reset_time = $realtime;
    hold_core_reset(FRAME_QAM);
    sides = '{"after", "before"};
    where = between ? "a gap between frames" : $sformatf("word %0d", word);
    if (reset_transfers > 0)
      fail($sformatf("%0d words transferred in a core reset at %s, rst_n falling %0.1f ns %s a clk edge",
                     reset_transfers, where, RESET_SKEW_NS, sides[before_edge]));

    // the frame offered after the reset
    check_ready_after_release();
    check_ready_delay();
    checked = frames_checked;
    wait_outputs_done();
    if (frames_checked != checked + 1)
      fail($sformatf("%0d frames out after the core reset at %s, expected the one offered", frames_checked - checked,
                     where));
  endtask

  // Both resets at once at their minimum lengths, with a word offered and a
  // write to CANDIDATE3 in its access phase. The write waits through the APB
  // reset and completes after it, while the core is still in reset.
  task automatic both_resets_in_traffic();
    logic [31:0] data;
    logic error;
    int checked;
    wait_outputs_done();
    checked = frames_checked;
    for (int f = 0; f < 4; f++)
      queue_frame(FRAME_QAM, 100);
    while (frames_checked == checked || !capturing || !frame_open)
      @(negedge clk);
    @(negedge apb_pclk);
    fork
      apb_access(1'b1, ADDR_CANDIDATE3, 32'h0000_1B1B, data, error, 1'b1);
      begin
        #(PCLK_PERIOD_NS + APB_RESET_LEAD_NS);
        offer_in_reset = 1'b1;
        rst_n = 1'b0;
        core_reset_time = $realtime;
        fork
          apb_reset_now();
          hold_core_reset(FRAME_FULL);
        join
      end
    join
    if (reset_transfers > 0)
      fail($sformatf("%0d words transferred in a core reset with the APB reset", reset_transfers));
    if (error !== 1'b0)
      fail("write held through both resets ended with pslverr");
    check_release_edge("write held through both resets", 0);
    check_apb_registers();
    check_ready_delay();
    checked = frames_checked;
    wait_outputs_done();
    if (frames_checked != checked + 1)
      fail($sformatf("%0d frames out after both resets, expected the one offered", frames_checked - checked));
  endtask

  task automatic test_reset_in_traffic();
    logic [15:0] tables [4];
    random_tables(tables);
    settle_settings(tables, 3300);
    for (int before_edge = 0; before_edge < 2; before_edge++) begin
      reset_on_word(0, 1'b0, before_edge == 1);
      reset_on_word(FRAME_WORDS / 2, 1'b0, before_edge == 1);
      reset_on_word(FRAME_WORDS - 1, 1'b0, before_edge == 1);
      reset_on_word(0, 1'b1, before_edge == 1);
    end
    both_resets_in_traffic();
  endtask

  // CORE RESET IN BIST
  // rst_n alone while BIST runs, with a frame offered throughout. The reset
  // ends the run, so CONTROL takes writes again and the frame goes through.
  task automatic test_reset_in_bist();
    logic [31:0] data;
    logic error;
    int checked;

    wait_outputs_done();
    apb_write(ADDR_CONTROL, 32'h0);
    check_idle_status();
    bist_window = 1'b1;
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    data = '0;
    for (int k = 0; k < 40 && data[0] !== 1'b1; k++)
      apb_read(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b1)
      fail("BIST_STATUS never showed busy");
    queue_frame(FRAME_QAM, 100);
    core_cycles(BIST_CYCLES / 4);

    // reset
    @(negedge clk);
    offer_in_reset = 1'b1;
    rst_n = 1'b0;
    core_reset_time = $realtime;
    hold_core_reset(FRAME_QAM);
    bist_window = 1'b0;
    wait_core_visible();
    apb_read(ADDR_BIST_STATUS, data);
    if (data[3:0] !== 4'h0 || data[31:16] !== 16'h0)
      fail($sformatf("BIST_STATUS after a core reset in BIST reads %h", data));
    if (sym_ready !== 1'b0)
      fail("sym_ready high after a core reset in BIST with run low");

    // traffic again
    apb_access(1'b1, ADDR_CONTROL, 32'h1, data, error);
    if (error !== 1'b0)
      fail("CONTROL write after a core reset in BIST ended with pslverr");
    wait_ready();
    checked = frames_checked;
    wait_outputs_done();
    if (frames_checked != checked + 1)
      fail($sformatf("%0d frames out after the core reset in BIST, expected the one offered",
                     frames_checked - checked));

    // BIST runs again
    apb_write(ADDR_CONTROL, 32'h0);
    check_idle_status();
    run_bist(16'h0);
    apb_write(ADDR_CONTROL, 32'h1);
    queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
  endtask

  // APB RESET IN ACCESSES
  // apb_presetn low from now for its minimum length
  task automatic apb_reset_now();
    apb_presetn = 1'b0;
    shadow_defaults();
    #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
    apb_presetn = 1'b1;
    apb_release_time = $realtime;
    apb_release_cycle = apb_cycle;
  endtask

  // The last access must have completed one access phase after the APB reset
  // synchronizer released, a status read up to extra cycles later.
  function automatic void check_release_edge(string what, int extra);
    int done_edge;
    done_edge = int'(apb_done_cycle - apb_release_cycle);
    if (done_edge < SYNC_EDGES + 1 || done_edge > SYNC_EDGES + 2 + extra)
      fail($sformatf("%s completed at apb_pclk edge %0d counted from apb_presetn rising, expected %0d to %0d",
                     what, done_edge, SYNC_EDGES + 1, SYNC_EDGES + 2 + extra));
  endfunction

  task automatic check_apb_registers();
    apb_read_expect(ADDR_CONTROL, {31'h0, reg_run}, 32'h1);
    apb_read_expect(ADDR_ERROR, expect_error, 32'h3);
    for (int c = 0; c < 4; c++)
      apb_read_expect(ADDR_CANDIDATE0 + 12'(4 * c), {16'h0, reg_candidate[c]}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, reg_clip, 32'h7FFF);
  endtask

  // apb_presetn falls in the setup phase before its edge (point 0) or after
  // it (1), or in the access phase (2). The master holds the access, which
  // then completes normally after the reset. A write is therefore applied,
  // and a read returns the value after the reset.
  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input int point);
    string accesses [2];
    string phases [3];
    string what;
    logic [31:0] read_data;
    logic error;
    accesses = '{"read", "write"};
    phases = '{"in the setup phase before its edge", "in the setup phase after its edge", "in the access phase"};
    what = $sformatf("%s of %h with apb_presetn falling %s", accesses[write], address, phases[point]);
    @(negedge apb_pclk);
    fork
      apb_access(write, address, data, read_data, error, 1'b1);
      begin
        /* verilator lint_off ZERODLY */
        #(point * PCLK_PERIOD_NS / 2.0 + APB_RESET_LEAD_NS);
        /* verilator lint_on ZERODLY */
        apb_reset_now();
      end
    join
    if (error !== 1'b0)
      fail($sformatf("%s ended with pslverr", what));
    check_release_edge(what, 0);
    if (!write && read_data !== {16'h0, reg_candidate[address[3:2]]})
      fail($sformatf("%s returned %h, expected the default", what, read_data));
    check_apb_registers();
  endtask

  task automatic test_reset_in_access();
    logic [15:0] tables [4];
    logic [31:0] data;
    logic error;
    string moments [2];

    wait_outputs_done();

    // held writes and reads
    access_across_reset(1'b1, ADDR_CANDIDATE1, 32'h0000_3C3C, 0);
    access_across_reset(1'b1, ADDR_CANDIDATE2, 32'h0000_5A5A, 1);
    access_across_reset(1'b1, ADDR_CANDIDATE3, 32'h0000_A5A5, 2);
    apb_write(ADDR_CANDIDATE0, 32'h0000_7E7E);
    access_across_reset(1'b0, ADDR_CANDIDATE0, '0, 1);
    apb_write(ADDR_CANDIDATE0, 32'h0000_6D6D);
    access_across_reset(1'b0, ADDR_CANDIDATE0, '0, 2);

    // A write that the master drops as the reset comes, as a master reset by
    // the same pin does, must not reach its register.
    apb_write(ADDR_CANDIDATE1, 32'h0000_1E1E);
    @(negedge apb_pclk);
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_CANDIDATE1;
    apb_pwdata = 32'h0000_2D2D;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(APB_RESET_LEAD_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    apb_reset_now();
    check_apb_registers();

    // STATUS read waiting for its first snapshot after an APB reset, with a
    // second reset in the wait and one in the cycle the wait ends
    moments = '{"in", "as it ends"};
    for (int at_end = 0; at_end < 2; at_end++) begin
      apb_reset_pulse();
      fork
        apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
        begin
          if (at_end == 1)
            wait (apb_pready === 1'b1);
          else
            while (int'(apb_cycle - apb_release_cycle) <= SYNC_EDGES)
              @(posedge apb_pclk);
          #(APB_RESET_LEAD_NS);
          apb_reset_now();
        end
      join
      if (error !== 1'b0 || data[1] !== 1'b1 || data[8:4] !== '0)
        fail($sformatf("STATUS read through an APB reset: pslverr %b data %h", error, data));
      check_release_edge($sformatf("STATUS read with apb_presetn falling %s its wait", moments[at_end]),
                         APB_STATUS_WAIT_PCLK);
    end

    // accesses in the first cycle after apb_presetn rises
    apb_reset_pulse();
    apb_access(1'b0, ADDR_CANDIDATE2, '0, data, error, 1'b1);
    if (error !== 1'b0 || data !== {16'h0, CANDIDATE2_DEFAULT})
      fail($sformatf("first read after an APB reset: pslverr %b data %h", error, data));
    check_release_edge("read in the first cycle after an APB reset", 0);
    apb_reset_pulse();
    apb_access(1'b1, ADDR_CLIP_LEVEL, 32'd2500, data, error, 1'b1);
    if (error !== 1'b0)
      fail("first write after an APB reset ended with pslverr");
    check_release_edge("write in the first cycle after an APB reset", 0);
    apb_read_expect(ADDR_CLIP_LEVEL, 2500, 32'h7FFF);
    apb_reset_pulse();
    apb_access(1'b0, ADDR_STATUS, '0, data, error, 1'b1);
    if (error !== 1'b0)
      fail("first STATUS read after an APB reset ended with pslverr");
    check_release_edge("STATUS read in the first cycle after an APB reset", APB_STATUS_WAIT_PCLK);
    check_apb_registers();

    // a frame under a set written after the resets
    random_tables(tables);
    settle_settings(tables, 3100);
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
  endtask

  // CORE REGISTERS AS THE APB SIDE SEES THE CORE GO DOWN
  // Edge E is the apb_pclk edge at which the APB side first sees the core in
  // reset. The bench finds it by counting the clk and apb_pclk edges it drives,
  // so the same checks hold on a netlist.
  function automatic string edge_label(int offset);
    if (offset == 0)
      return "E";
    else if (offset > 0)
      return $sformatf("E+%0d", offset);
    return $sformatf("E-%0d", -offset);
  endfunction

  function automatic string access_label(logic [11:0] address);
    case (address)
      ADDR_STATUS: return "STATUS read";
      ADDR_CLIP_LEVEL: return "CLIP_LEVEL read";
      ADDR_CLIP_ACTIVE: return "CLIP_ACTIVE read";
      ADDR_BIST_STATUS: return "BIST_STATUS read";
      ADDR_BIST_CONTROL: return "BIST start";
      default: return $sformatf("access to %h", address);
    endcase
  endfunction

  // BIST busy and the clip level before the reset, none of which a read
  // after the reset may show
  function automatic bit from_before_reset(logic [11:0] address, logic [31:0] data, int old_level);
    case (address)
      ADDR_STATUS: return data[2] === 1'b1;
      ADDR_BIST_STATUS: return data[0] === 1'b1;
      ADDR_CLIP_ACTIVE: return int'(data[14:0]) == old_level;
      default: return 1'b0;
    endcase
  endfunction

  task automatic start_bist_for_reset();
    logic [31:0] data;
    wait_core_visible();
    apb_write(ADDR_BIST_CONTROL, 32'h1);
    data = '0;
    for (int k = 0; k < 40 && data[0] !== 1'b1; k++)
      apb_read(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b1)
      fail("BIST_STATUS never showed busy before a core reset in core_down_access");
  endtask

  // Reads from the first apb_pclk cycle after rst_n rises until one is
  // answered, which must not show the state from before the reset.
  task automatic read_after_core_down(input logic [11:0] address, input string what, input int old_level);
    logic [31:0] data;
    logic error;
    realtime started;
    realtime visible;
    visible = core_release_time + 4 * PCLK_PERIOD_NS + 5.0 * period_ns;
    @(negedge apb_pclk);
    forever begin
      started = $realtime;
      apb_access(1'b0, address, '0, data, error, 1'b1);
      if (error === 1'b0) begin
        if (from_before_reset(address, data, old_level))
          fail($sformatf("%s after the core reset (%s) returned %h, a value from before the reset",
                         access_label(address), what, data));
        return;
      end
      if (data !== '0)
        fail($sformatf("refused %s after the core reset (%s) returned %h", access_label(address), what, data));
      if (started >= visible) begin
        fail($sformatf("%s still refused %0.1f ns after rst_n rose (%s)", access_label(address),
                       started - core_release_time, what));
        return;
      end
    end
  endtask

  // A start kept through the reset runs once after it. A refused one never
  // runs and leaves CONTROL open to writes.
  task automatic bist_after_core_down(input bit accepted, input string what);
    logic [31:0] data;
    logic error;
    bit busy_seen;
    bit ran;
    realtime quiet_end;
    wait_core_visible();
    quiet_end = core_release_time + BIST_QUIET_PCLK * PCLK_PERIOD_NS;
    if (!accepted) begin
      apb_access(1'b1, ADDR_CONTROL, 32'h0, data, error);
      if (error !== 1'b0)
        fail($sformatf("CONTROL write after the core reset ended with pslverr (%s)", what));
    end
    ran = 1'b0;
    while ($realtime < quiet_end && !ran) begin
      apb_read(ADDR_BIST_STATUS, data);
      ran = data[0] === 1'b1 || (!accepted && data[1] === 1'b1);
    end
    if (accepted && !ran) begin
      fail($sformatf("%s never ran after the core reset, BIST_STATUS %h", what, data));
      return;
    end
    if (!accepted && ran)
      fail($sformatf("%s ran after the core reset, BIST_STATUS %h", what, data));
    if (!ran)
      return;
    wait_bist_outcome(data, busy_seen);
    if (!accepted)
      return;
    check_bist_outcome(data, core_release_time, 16'h0);

    // once only
    quiet_end = $realtime + BIST_QUIET_PCLK * PCLK_PERIOD_NS;
    while ($realtime < quiet_end) begin
      apb_read(ADDR_BIST_STATUS, data);
      if (data[0] !== 1'b0) begin
        fail($sformatf("%s ran a second time after the core reset, BIST_STATUS %h", what, data));
        wait_bist_outcome(data, busy_seen);
        return;
      end
    end
  endtask

  // One access set up at edge E + offset. E comes DOWN_LEAD_PCLK edges after
  // the reference, because rst_n falls at the clk falling edge that puts the
  // pipe's fall between the two apb_pclk edges before E, step clk periods
  // into that window.
  task automatic core_down_trial(input logic [11:0] address, input int offset, input int step, input int length,
                                 input int old_level, input int new_level);
    string what;
    bit write;
    bit core;
    bit refused;
    logic [31:0] data;
    logic [31:0] more_data;
    logic error;
    logic more_error;
    longint reference;
    longint setup_cycle;
    longint done_cycle;
    int expected_edges;
    realtime edge_e;
    realtime pipe_lead;
    realtime window_end;
    realtime release_due;
    longint seen;
    int last_edge;
    int hold_cycles;
    realtime hold_due;

    write = address == ADDR_BIST_CONTROL;
    core = address != ADDR_CLIP_LEVEL;
    refused = core && offset >= 0;
    what = $sformatf("%s with its access phase after edge %s", access_label(address), edge_label(offset));

    // state that the reset ends
    case (address)
      ADDR_STATUS, ADDR_BIST_STATUS: start_bist_for_reset();
      ADDR_CLIP_ACTIVE: begin
        apb_write(ADDR_CLIP_LEVEL, old_level);
        wait_clip_active(old_level, seen);
      end
      default: wait_core_visible();
    endcase

    // The trial's last access completes at edge E + last_edge (one edge later
    // when set up at E), and the bench reads rst_n at the falling apb_pclk edge
    // after it. The reset lasts past that read at any clk period, so it can
    // exceed the requested length.
    expected_edges = offset == 0 ? 2 : 1;
    last_edge = offset + expected_edges;
    if (address == ADDR_CLIP_ACTIVE)
      last_edge += last_edge + 1 == 0 ? 3 : 2;

    // access and reset
    @(negedge apb_pclk);
    reference = apb_cycle;
    edge_e = $realtime + (DOWN_LEAD_PCLK - 0.5) * PCLK_PERIOD_NS;
    pipe_lead = clk_low_ns + (PIPE_DOWN_EDGES - 1) * (clk_low_ns + clk_high_ns);
    window_end = edge_e - (CORE_DOWN_PCLK - 1) * PCLK_PERIOD_NS - DOWN_MARGIN_NS;
    hold_due = edge_e + (last_edge + 0.5) * PCLK_PERIOD_NS + DOWN_MARGIN_NS;
    hold_cycles = length;
    fork
      begin
        repeat (DOWN_LEAD_PCLK - 1 + offset)
          @(negedge apb_pclk);
        setup_cycle = apb_cycle + 1;
        apb_access(write, address, 32'h1, data, error, 1'b1);
        done_cycle = apb_done_cycle;

        // A new level written before the APB side sees the core out of reset
        // is the only one that the core can show after it.
        if (address == ADDR_CLIP_ACTIVE) begin
          apb_access(1'b1, ADDR_CLIP_LEVEL, new_level, more_data, more_error, 1'b1);
          if (more_error !== 1'b0 || rst_n !== 1'b0)
            fail($sformatf("core_down_access set up wrongly: CLIP_LEVEL write in the core reset, pslverr %b rst_n %b",
                           more_error, rst_n));
        end

        // more accesses set up after E
        if (core) begin
          while (apb_cycle < reference + longint'(DOWN_LEAD_PCLK))
            @(negedge apb_pclk);
          release_due = core_reset_time + hold_cycles * (clk_low_ns + clk_high_ns);
          while ($realtime + 3 * PCLK_PERIOD_NS < release_due) begin
            apb_access(write, address, 32'h1, more_data, more_error, 1'b1);
            if (more_error !== 1'b1)
              fail($sformatf("%s set up after edge E in the core reset ended without pslverr", access_label(address)));
            else if (more_data !== '0)
              fail($sformatf("refused %s in the core reset returned %h", access_label(address), more_data));
          end
        end
      end
      begin
        /* verilator lint_off ZERODLY */
        #(window_end - PCLK_PERIOD_NS + 2 * DOWN_MARGIN_NS - pipe_lead - $realtime);
        /* verilator lint_on ZERODLY */
        @(negedge clk);
        for (int k = 0; k < step; k++)
          if ($realtime + period_ns + pipe_lead < window_end)
            @(negedge clk);
        rst_n = 1'b0;
        input_queue.delete();
        core_reset_time = $realtime;
        while (core_reset_time + hold_cycles * (clk_low_ns + clk_high_ns) < hold_due)
          hold_cycles++;
        if (hold_cycles != length)
          $display("core_down_access: %s holds rst_n for %0d clk cycles", what, hold_cycles);
        repeat (hold_cycles)
          @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join

    // where the access fell
    if (core_down_time < core_reset_time || core_down_cycle - reference != longint'(DOWN_LEAD_PCLK)) begin
      fail($sformatf("core_down_access set up wrongly: edge E came %0d apb_pclk edges after the reference, expected %0d",
                     core_down_cycle - reference, DOWN_LEAD_PCLK));
      return;
    end

    // the access itself
    if (done_cycle - setup_cycle != longint'(expected_edges))
      fail($sformatf("%s completed at edge %s, expected %s", what, edge_label(int'(done_cycle - core_down_cycle)),
                     edge_label(offset + expected_edges)));
    if (refused) begin
      if (error !== 1'b1 && !write)
        fail($sformatf("%s ended without pslverr and returned %h", what, data));
      else if (error !== 1'b1)
        fail($sformatf("%s ended without pslverr", what));
      else if (data !== '0)
        fail($sformatf("%s returned %h with pslverr", what, data));
    end else if (error !== 1'b0)
      fail($sformatf("%s ended with pslverr", what));
    else if (address == ADDR_CLIP_LEVEL && data !== reg_clip)
      fail($sformatf("%s returned %h, expected %h", what, data, reg_clip));
    else if (!write && core && !from_before_reset(address, data, old_level))
      fail($sformatf("%s returned %h, not the snapshot from before the reset", what, data));

    // after the reset
    case (address)
      ADDR_STATUS, ADDR_BIST_STATUS: read_after_core_down(address, what, old_level);
      ADDR_CLIP_ACTIVE: begin
        read_after_core_down(address, what, old_level);
        wait_clip_active(new_level, seen);
      end
      ADDR_BIST_CONTROL: bist_after_core_down(!refused, what);
      default: ;
    endcase
  endtask

  // Each access in turn is set up from two edges before E to three after it,
  // once with the pipe's fall early in its window and rst_n at its minimum
  // length, and once late with a longer reset. Either length is raised where
  // the trial's own accesses need more, which at 0.83333 ns is the CLIP_ACTIVE
  // trial at E+3. run stays low throughout, so that a BIST start can be
  // accepted.
  task automatic test_core_down_access();
    logic [11:0] addresses [5];
    int trial;
    addresses = '{ADDR_CLIP_LEVEL, ADDR_STATUS, ADDR_CLIP_ACTIVE, ADDR_BIST_STATUS, ADDR_BIST_CONTROL};
    wait_outputs_done();
    apb_write(ADDR_CONTROL, 32'h0);
    check_idle_status();
    trial = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        foreach (addresses[a]) begin
          core_down_trial(addresses[a], offset, 3 * pass, CORE_RESET_CYCLES + 20 * pass, 2000 + 50 * trial,
                          5000 + 50 * trial);
          trial++;
        end
      end
    end

    // traffic again
    apb_write(ADDR_CONTROL, 32'h1);
    wait_ready();
    commit_settings();
    queue_frame(FRAME_QAM, 100);
    wait_outputs_done();
  endtask

  // PARITY EVENTS
  // Release 3.0 only. The SRAM models record every read of a stored word
  // whose parity fails, and PARITY is held against those reads. par_err
  // rises three cycles after the grant, two clk edges after the SRAM's own
  // edge, and its event sets PARITY at most EVENT_LIMIT_PCLK apb_pclk cycles
  // later, waiting for an earlier handshake of its bit included.
  localparam int PAR_ERR_EDGES = 2;                // SRAM edge to the start of the par_err cycle
  localparam int EVENT_LIMIT_PCLK = 10;
  localparam int FLIP_WAIT_CYCLES = 20;            // from a frame's last word until all its writes have landed
  localparam int FLIP_CASES = 9;
  localparam int FLIP_FRAMES = 2 * FLIP_CASES;
  localparam int STREAM_FRAMES = 6;

  // No event can reach PARITY sooner than a synchronizer's two apb_pclk edges
  // after par_err. The specification does not say when an event's request
  // falls, so the bench takes a crossing as ended HANDSHAKE_LIMIT_NS after
  // the read, past which an APB reset must clear the bit for good.
  localparam real EVENT_FLOOR_NS = PAR_ERR_EDGES * 0.83333 + PCLK_PERIOD_NS;
  localparam real HANDSHAKE_LIMIT_NS = 100.0;

`ifdef CFR_TB_PARITY

  bit parity_watch = 1'b0;                         // the monitor reads and clears PARITY
  bit monitor_running = 1'b0;
  int monitor_rounds = 0;
  realtime watch_from = 0.0;
  realtime seen_at [$];                            // rising edge at which a monitor read took PARITY
  logic [15:0] seen_value [$];
  realtime cleared_at [$];                         // rising edge at which a clearing write completed
  logic [15:0] cleared_value [$];
  fakeram7_256x34_faults::flip_record_t flips [$];

  // PARITY from the coming apb_pclk falling edge, or from now where the
  // caller stands on one. sampled is the rising edge at which it is read.
  task automatic parity_read(output logic [15:0] value, output realtime sampled, input bit start_now = 1'b0);
    logic [31:0] data;
    logic error;
    if (!start_now) begin
      while (apb_busy)
        @(negedge apb_pclk);
      @(negedge apb_pclk);
    end
    sampled = $realtime + PCLK_PERIOD_NS / 2.0;
    apb_access(1'b0, PARITY_REGISTER_ADDRESS, '0, data, error, 1'b1);
    if (error !== 1'b0)
      fail("PARITY read ended with pslverr");
    if (data[31:16] !== 16'h0)
      fail($sformatf("PARITY reads %h, bits 31:16 set", data));
    value = data[15:0];
  endtask

  // done is the rising edge at which the write completes.
  task automatic parity_clear(input logic [15:0] mask, output realtime done, input bit start_now = 1'b0);
    logic [31:0] data;
    logic error;
    realtime started;
    if (!start_now) begin
      while (apb_busy)
        @(negedge apb_pclk);
      @(negedge apb_pclk);
    end
    started = $realtime;
    apb_access(1'b1, PARITY_REGISTER_ADDRESS, {16'hFFFF, mask}, data, error, 1'b1);
    done = $realtime - PCLK_PERIOD_NS / 2.0;
    if (error !== 1'b0)
      fail("PARITY write ended with pslverr");
    if (done > started + 1.5 * PCLK_PERIOD_NS + 0.01)
      fail("PARITY write took a wait state");
  endtask

  task automatic parity_monitor();
    logic [15:0] value;
    realtime sampled;
    realtime done;
    monitor_running = 1'b1;
    while (parity_watch) begin
      parity_read(value, sampled);
      seen_at.push_back(sampled);
      seen_value.push_back(value);
      if (value != 16'h0) begin
        parity_clear(value, done, 1'b1);
        cleared_at.push_back(done);
        cleared_value.push_back(value);
      end
      monitor_rounds++;
    end
    monitor_running = 1'b0;
  endtask

  function automatic realtime event_window();
    return PAR_ERR_EDGES * period_ns + (EVENT_LIMIT_PCLK + 1) * PCLK_PERIOD_NS;
  endfunction

  task automatic start_parity_watch();
    logic [15:0] value;
    realtime sampled;
    parity_read(value, sampled);
    if (value !== 16'h0)
      fail($sformatf("PARITY reads %h before the case", value));
    seen_at.delete();
    seen_value.delete();
    cleared_at.delete();
    cleared_value.delete();
    flips.delete();
    fakeram7_256x34_faults::clear_records();
    fakeram7_256x34_faults::watching = 1'b1;
    watch_from = $realtime;
    parity_watch = 1'b1;
    fork
      parity_monitor();
    join_none
  endtask

  // The monitor goes on until every event can have shown and one round has
  // read PARITY after that, then the events are held against the reads.
  task automatic stop_parity_watch();
    realtime quiet;
    int rounds;
    logic [15:0] value;
    realtime sampled;
    quiet = $realtime;
    if (fakeram7_256x34_faults::failed_reads.size() > 0)
      quiet = fakeram7_256x34_faults::failed_reads[$].at;
    quiet += event_window();
    while ($realtime < quiet)
      @(negedge apb_pclk);
    rounds = monitor_rounds;
    while (monitor_rounds < rounds + 2)
      @(negedge apb_pclk);
    parity_watch = 1'b0;
    wait (!monitor_running);
    fakeram7_256x34_faults::watching = 1'b0;
    check_parity_events();
    check_flipped_reads();
    parity_read(value, sampled);
    if (value !== 16'h0)
      fail($sformatf("PARITY reads %h after the monitor cleared every event", value));
  endtask

  // Every failed read shows in PARITY within the window, and every bit that
  // shows has a failed read before it, no longer than the window before the
  // monitor's previous read, after which the event must have landed.
  function automatic void check_parity_events();
    realtime limit;
    realtime previous;
    realtime read_times [16][$];
    int next_read [16];
    int first_seen;
    int reported;
    int bit_index;
    bit found;
    fakeram7_256x34_faults::read_record_t record;
    fakeram7_256x34_faults::read_record_t reads [$];
    limit = event_window();
    reads = fakeram7_256x34_faults::failed_reads;
    reported = 0;

    // each failed read to a bit shown
    first_seen = 0;
    foreach (reads[r]) begin
      record = reads[r];
      bit_index = parity_bit(record.lane, record.macro);
      while (first_seen < seen_at.size() && seen_at[first_seen] <= record.at)
        first_seen++;
      found = 1'b0;
      for (int k = first_seen; k < seen_at.size() && !found; k++) begin
        found = seen_value[k][bit_index] === 1'b1;
        if (seen_at[k] >= record.at + limit)
          break;
      end
      if (!found && reported < SHOWN_MISMATCHES) begin
        fail($sformatf("parity failure read at %0t in lane %0d SRAM %0d address %0d never showed in PARITY bit %0d",
                       record.at, record.lane, record.macro, record.address, bit_index));
        reported++;
      end
    end

    // each bit shown to a failed read
    foreach (reads[r])
      read_times[parity_bit(reads[r].lane, reads[r].macro)].push_back(reads[r].at);
    foreach (seen_at[k]) begin
      previous = k > 0 ? seen_at[k - 1] : watch_from;
      for (int i = 0; i < 16; i++) begin
        while (next_read[i] < read_times[i].size() && read_times[i][next_read[i]] < seen_at[k])
          next_read[i]++;
        if (seen_value[k][i] !== 1'b1)
          continue;
        found = next_read[i] > 0 && read_times[i][next_read[i] - 1] > previous - limit;
        if (!found && reported < SHOWN_MISMATCHES) begin
          fail($sformatf("PARITY bit %0d read as 1 at %0t with no parity failure read in lane %0d SRAM %0d before it",
                         i, seen_at[k], i / 2, i % 2));
          reported++;
        end
      end
    end
  endfunction

  // Each flipped word is read once by each pass, and fails parity as its flips say.
  function automatic void check_flipped_reads();
    int count;
    int failed;
    realtime window_end;
    fakeram7_256x34_faults::read_record_t record;
    foreach (flips[f]) begin
      window_end = 1.0e12;
      for (int g = f + 1; g < flips.size(); g++)
        if (flips[g].lane == flips[f].lane && flips[g].sram == flips[f].sram && flips[g].address == flips[f].address
            && flips[g].at > flips[f].at) begin
          window_end = flips[g].at;
          break;
        end
      count = 0;
      failed = 0;
      foreach (fakeram7_256x34_faults::flipped_reads[r]) begin
        record = fakeram7_256x34_faults::flipped_reads[r];
        if (record.lane == flips[f].lane && record.macro == flips[f].sram && record.address == flips[f].address
            && record.at > flips[f].at && record.at < window_end) begin
          count++;
          if (record.failed != 2'b00)
            failed++;
        end
      end
      if (count != 2 || failed != flips[f].failures)
        fail($sformatf("flipped word at lane %0d SRAM %0d address %0d read %0d times, %0d failing parity, expected 2 and %0d",
                       flips[f].lane, flips[f].sram, flips[f].address, count, failed, flips[f].failures));
    end
  endfunction

  function automatic cfr_frame frame_with_id(int id);
    foreach (expected_frames[k])
      if (expected_frames[k].id == id)
        return expected_frames[k];
    return null;
  endfunction

  task automatic wait_frame_written(input int id);
    int waited;
    waited = 0;
    while (frame_serial <= id && waited < 20 * FRAME_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (frame_serial <= id)
      fail($sformatf("frame %0d never completed", id));
    core_cycles(FLIP_WAIT_CYCLES);
  endtask

  // Flip stored bits of one word of a buffered frame before either pass has
  // read it, and give the expected frame the same word.
  task automatic flip_word(input int id, input int lane, input int lane_word, input int bit_list [$],
                           input bit both_passes = 1'b1);
    int slot;
    int sram;
    int address;
    int word;
    logic [33:0] change;
    cfr_frame frame;
    fakeram7_256x34_faults::flip_record_t record;
    slot = frame_slots[id];
    sram = slot % 2;
    address = LANE_WORDS * (slot / 2) + lane_word;
    word = LANES * lane_word + lane;
    if (fakeram7_256x34_faults::written_at[lane][sram][address] < frame_open_times[id]
        || fakeram7_256x34_faults::reads_since_write[lane][sram][address] != 0) begin
      fail($sformatf("case set up wrongly: frame %0d lane %0d word %0d is not written, or already read", id, lane,
                     lane_word));
      return;
    end
    change = '0;
    foreach (bit_list[b]) begin
      change[bit_list[b]] ^= 1'b1;
      fakeram7_256x34_faults::flip(lane, sram, address, bit_list[b]);
    end
    frame = frame_with_id(id);
    if (frame == null) begin
      fail($sformatf("frame %0d is not buffered", id));
      return;
    end
    record.at = $realtime;
    record.lane = lane;
    record.sram = sram;
    record.address = address;
    record.failures = parity_failures(stored_word(frame.words[word]) ^ change) != 2'b00 ? 2 : 0;
    flips.push_back(record);
    if (change[31:0] != '0)
      frame.corrupt(word, frame.words[word] ^ change[31:0], 1'b1, both_passes);
  endtask

  // A core reset first, so that frames take slots from 0.
  task automatic parity_start(input string name);
    core_reset_pulse();
    wait_ready();
    if (fakeram7_256x34_faults::unknown_paths != 0)
      fail($sformatf("%0d SRAM models found no lane or SRAM index in their path", fakeram7_256x34_faults::unknown_paths));
    $display("%s: frames from slot %0d", name, next_slot);
  endtask

  // FLIPPED BITS
  // Each lane and SRAM meets, in frames of its own, a flipped bit in the low
  // half, in the high half, in bit 32 and in bit 33, on the lane's first and
  // last word, and two flipped bits in one half. A lead frame is buffered
  // first, so that every flip lands before the search pass of its frame.
  task automatic test_parity_flips();
    int base;
    int round;
    int which;
    int lane_word;
    int bits [$];
    parity_start("parity_flips");
    start_parity_watch();
    base = frame_serial;
    queue_frame(FRAME_QAM, 100);
    for (int k = 1; k <= FLIP_FRAMES; k++)
      queue_frame(k % 3 == 0 ? FRAME_QAM : FRAME_FULL, 100);
    for (int k = 1; k <= FLIP_FRAMES; k++) begin
      wait_frame_written(base + k);
      round = (k - 1) / 2;
      for (int lane = 0; lane < LANES; lane++) begin
        which = (round + lane) % FLIP_CASES;
        lane_word = which < 4 ? 0 : LANE_WORDS - 1;
        case (which % 4)
          0: bits = '{(5 * lane + round) % 16};
          1: bits = '{16 + (3 * lane + round) % 16};
          2: bits = '{32};
          default: bits = '{33};
        endcase
        if (which == FLIP_CASES - 1)
          bits = lane % 2 == 0 ? '{2, 9} : '{18, 29};
        flip_word(base + k, lane, lane_word, bits);
      end
    end
    wait_outputs_done();
    stop_parity_watch();
  endtask

  // BACK-TO-BACK FAILURES
  // Every word of every lane fails parity in six frames back to back, so
  // both passes raise par_err for words read in consecutive cycles and the
  // events of all 16 SRAMs meet the monitor's clearing writes.
  task automatic test_parity_stream();
    int base;
    int longest;
    int run_length;
    realtime last;
    fakeram7_256x34_faults::read_record_t record;
    parity_start("parity_stream");
    start_parity_watch();
    base = frame_serial;
    queue_frame(FRAME_QAM, 100);
    for (int k = 1; k <= STREAM_FRAMES; k++)
      queue_frame(FRAME_FULL, 100);
    for (int k = 1; k <= STREAM_FRAMES; k++) begin
      wait_frame_written(base + k);
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < LANE_WORDS; w++)
          flip_word(base + k, lane, w, (w + k) % 5 == 0 ? '{(w + lane) % 32} : '{32 + (w + lane) % 2});
    end
    wait_outputs_done();

    // consecutive failing reads of one SRAM
    longest = 0;
    for (int i = 0; i < 2 * LANES; i++) begin
      run_length = 0;
      last = -1.0;
      foreach (fakeram7_256x34_faults::failed_reads[r]) begin
        record = fakeram7_256x34_faults::failed_reads[r];
        if (parity_bit(record.lane, record.macro) != i)
          continue;
        if (last >= 0.0 && record.at - last < 1.5 * period_ns)
          run_length++;
        else
          run_length = 1;
        last = record.at;
        if (run_length > longest)
          longest = run_length;
      end
    end
    $display("parity_stream: %0d failing reads, at most %0d in consecutive cycles on one SRAM",
             fakeram7_256x34_faults::failed_reads.size(), longest);
    if (longest < 4)
      fail($sformatf("case set up wrongly: at most %0d failing reads in consecutive cycles on one SRAM", longest));
    stop_parity_watch();
  endtask

  // Wait until the model has recorded more failing reads than count, and
  // return the first new one.
  task automatic next_failed_read(input int count, output fakeram7_256x34_faults::read_record_t record, output bit found,
                                  input int limit = 4 * FRAME_CYCLES);
    int waited;
    waited = 0;
    found = 1'b0;
    while (fakeram7_256x34_faults::failed_reads.size() <= count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (fakeram7_256x34_faults::failed_reads.size() > count) begin
      record = fakeram7_256x34_faults::failed_reads[count];
      found = 1'b1;
    end
  endtask

  // Read until every bit of mask shows, for at most the limit.
  task automatic parity_wait_for(input logic [15:0] mask, output logic [15:0] value, input real limit_ns = 120.0);
    realtime sampled;
    realtime give_up;
    give_up = $realtime + limit_ns;
    forever begin
      parity_read(value, sampled);
      if ((value & mask) == mask || $realtime > give_up)
        break;
    end
  endtask

  task automatic parity_expect(input logic [15:0] expected, input string what);
    logic [15:0] value;
    realtime sampled;
    parity_read(value, sampled);
    if (value !== expected)
      fail($sformatf("PARITY reads %h %s, expected %h", value, what, expected));
  endtask

  // CLEAR AS AN EVENT LANDS
  // Lanes 0 and 1 read a failing word of SRAM 0 in the same cycle, so their
  // events land at the same apb_pclk edge. A write that clears lane 0's bit,
  // and a read straight after it, tell by lane 1's bit whether the event
  // landed before, with or after the clear. The write is swept across the
  // crossing in steps of one clk period, and each outcome must be met. A
  // last frame sets the bit of every lane's SRAM 0 for the RW1C checks.
  localparam int CLEAR_STEPS = 20;
  localparam int CLEAR_FIRST_STEP = 0;
  localparam int CLEAR_FRAMES = CLEAR_STEPS - CLEAR_FIRST_STEP + 2;

  // Word 0 of lanes 0 and 1 in every frame of SRAM 0, so that each trial
  // has a search or transmit read of its own, 275 ns or more from the next.
  // The flips run beside the sweep from module state, because Verilator
  // keeps a module whose fork takes a task's own variables out of its top.
  int flip_base;

  task automatic clear_case_flips();
    for (int k = 2; k <= CLEAR_FRAMES + 2; k += 2) begin
      wait_frame_written(flip_base + k);
      for (int lane = 0; lane < (k <= CLEAR_FRAMES ? 2 : LANES); lane++)
        flip_word(flip_base + k, lane, 0, k <= CLEAR_FRAMES ? '{32} : '{33});
    end
  endtask

  task automatic test_parity_clear();
    int base;
    int count;
    int outcomes [3];
    int unpaired;
    int step;
    bit found;
    realtime done;
    realtime sampled;
    logic [15:0] value;
    logic [15:0] final_value;
    fakeram7_256x34_faults::read_record_t first;
    fakeram7_256x34_faults::read_record_t second;
    string names [3];
    names = '{"before", "with", "after"};
    outcomes = '{0, 0, 0};
    unpaired = 0;
    parity_start("parity_clear");
    parity_expect(16'h0, "before the case");
    fakeram7_256x34_faults::clear_records();
    fakeram7_256x34_faults::watching = 1'b1;
    base = frame_serial;
    queue_frame(FRAME_QAM, 100);
    for (int k = 1; k <= CLEAR_FRAMES + 2; k++)
      queue_frame(FRAME_FULL, 100);

    flip_base = base;
    fork
      clear_case_flips();
    join_none

    // the sweep
    count = 0;
    step = CLEAR_FIRST_STEP;
    while (step < CLEAR_STEPS) begin
      next_failed_read(count, first, found);
      if (!found) begin
        fail("case set up wrongly: no more failing reads for the clear sweep");
        break;
      end
      count++;
      if (fakeram7_256x34_faults::failed_reads.size() <= count) begin
        unpaired++;
        continue;
      end
      second = fakeram7_256x34_faults::failed_reads[count];
      count++;
      if (second.lane < first.lane) begin
        first = second;
        second = fakeram7_256x34_faults::failed_reads[count - 2];
      end
      if (first.lane != 0 || second.lane != 1 || second.at != first.at || first.macro != 0 || second.macro != 0) begin
        unpaired++;
        continue;
      end
      if ($realtime > first.at + (step + 1) * period_ns) begin
        fail($sformatf("case set up wrongly: the trial of the read at %0t starts late", first.at));
        break;
      end
      while ($realtime < first.at + step * period_ns)
        @(negedge clk);
      @(negedge apb_pclk);
      parity_clear(16'h0001, done, 1'b1);
      parity_read(value, sampled, 1'b1);
      if (value[2] === 1'b1 && value[0] === 1'b1)
        outcomes[1]++;
      else if (value[2] === 1'b1)
        outcomes[0]++;
      else if (value[0] === 1'b0)
        outcomes[2]++;
      else
        fail($sformatf("PARITY reads %h after lane 0's bit was cleared, lane 0's event shown before lane 1's", value));
      parity_wait_for(16'h0005, final_value);
      $display("parity_clear: clear %0.2f ns after the read, then PARITY %h and %h", done - first.at, value, final_value);
      if (final_value !== (value[2] === 1'b1 && value[0] === 1'b0 ? 16'h0004 : 16'h0005))
        fail($sformatf("PARITY reads %h after a clear %0.2f ns after the read, %h straight after the clear", final_value,
                       done - first.at, value));
      parity_clear(16'h0005, done);
      parity_expect(16'h0, "after both bits were cleared");
      step++;
    end
    $display("parity_clear: %0d clears before the event landed, %0d with it, %0d after it, %0d unpaired reads",
             outcomes[0], outcomes[1], outcomes[2], unpaired);
    foreach (outcomes[o])
      if (outcomes[o] == 0)
        fail($sformatf("no clear in the sweep came %s the event's landing", names[o]));

    // RW1C on the bits of every lane's SRAM 0, between the two passes. Bits
    // left by the sweep's last reads are among them.
    found = 1'b0;
    while (!found) begin
      next_failed_read(count, first, found, 8 * FRAME_CYCLES);
      if (!found)
        break;
      count++;
      found = first.lane >= 2;
    end
    if (!found)
      fail("case set up wrongly: the last frame's search read is missing");
    parity_wait_for(16'h5555, value);
    if (value !== 16'h5555)
      fail($sformatf("PARITY reads %h after every lane's SRAM 0 failed, expected 5555", value));
    parity_clear(16'h000F, done);
    parity_expect(16'h5550, "after clearing bits 3:0");
    parity_clear(16'h0000, done);
    parity_expect(16'h5550, "after writing 0");
    parity_clear(16'hAAA0, done);
    parity_expect(16'h5550, "after clearing the bits of SRAM 1");
    parity_clear(16'h5550, done);
    parity_expect(16'h0, "after clearing the rest");
    parity_wait_for(16'h5555, value, 2.0 * FRAME_CYCLES * period_ns);
    if (value !== 16'h5555)
      fail($sformatf("PARITY reads %h after the transmit pass, expected 5555", value));
    parity_clear(16'hFFFF, done);
    wait_outputs_done();
    fakeram7_256x34_faults::watching = 1'b0;
    parity_expect(16'h0, "at the end of the case");
  endtask

  // APB RESET ACROSS AN EVENT
  // apb_presetn falls at a swept time after lane 0 reads a failing word. An
  // event still on its way when the pin falls, or raised while it is low, is
  // delivered by the third apb_pclk edge after the APB reset synchronizer
  // releases, so the bit must show then whenever the pin fell before the
  // event could have landed. Once the crossing has ended the reset clears
  // the bit. Each frame also brings the transmit read of the frame before,
  // in the other SRAM, 11 cycles later, which the same reset meets earlier
  // in its crossing or while the pin is low.
  localparam int APB_RESET_STEPS = 18;
  localparam real APB_RESET_STEP_NS = 2.0;

  task automatic apb_reset_case_flips();
    for (int k = 1; k <= APB_RESET_STEPS + 1; k++) begin
      wait_frame_written(flip_base + k);
      flip_word(flip_base + k, 0, 0, '{32});
    end
  endtask

  task automatic test_parity_apb_reset();
    int base;
    int count;
    bit found;
    realtime fell;
    realtime offset;
    realtime done;
    logic [15:0] value;
    fakeram7_256x34_faults::read_record_t record;
    fakeram7_256x34_faults::read_record_t reads [$];
    logic [15:0] mask;
    int shown;
    int kept;
    parity_start("parity_apb_reset");
    parity_expect(16'h0, "before the case");
    fakeram7_256x34_faults::clear_records();
    fakeram7_256x34_faults::watching = 1'b1;
    base = frame_serial;
    queue_frame(FRAME_QAM, 100);
    for (int k = 1; k <= APB_RESET_STEPS + 2; k++)
      queue_frame(FRAME_QAM, 100);
    flip_base = base;
    fork
      apb_reset_case_flips();
    join_none

    shown = 0;
    kept = 0;
    count = 0;
    for (int step = 0; step <= APB_RESET_STEPS; step++) begin
      next_failed_read(count, record, found);
      if (!found) begin
        fail("case set up wrongly: no more failing reads for the APB reset sweep");
        break;
      end
      offset = step < APB_RESET_STEPS ? step * APB_RESET_STEP_NS : HANDSHAKE_LIMIT_NS + 4.0;
      while ($realtime < record.at + offset)
        #(0.25);
      fell = $realtime;
      apb_reset_now();

      // delivered by the third apb_pclk edge after the synchronizer releases
      while (apb_cycle < apb_release_cycle + SYNC_EDGES + 3)
        @(posedge apb_pclk);
      reads.delete();
      while (count < fakeram7_256x34_faults::failed_reads.size()) begin
        reads.push_back(fakeram7_256x34_faults::failed_reads[count]);
        count++;
      end
      @(negedge apb_pclk);
      parity_expect_after_reset(reads, fell, value);
      foreach (reads[r]) begin
        if (value[parity_bit(reads[r].lane, reads[r].macro)] === 1'b1)
          shown++;
        else
          kept++;
      end
      parity_clear(16'hFFFF, done);
      repeat (EVENT_LIMIT_PCLK + 2)
        @(negedge apb_pclk);
      parity_expect(16'h0, "after the clear that followed the APB reset");
    end
    $display("parity_apb_reset: %0d events shown after the APB reset, %0d cleared by it", shown, kept);

    // the last frame's transmit read, with no reset
    wait_outputs_done();
    fakeram7_256x34_faults::watching = 1'b0;
    mask = '0;
    while (count < fakeram7_256x34_faults::failed_reads.size()) begin
      record = fakeram7_256x34_faults::failed_reads[count];
      mask[parity_bit(record.lane, record.macro)] = 1'b1;
      count++;
    end
    parity_wait_for(mask, value);
    if (value !== mask)
      fail($sformatf("PARITY reads %h after the last reads, expected %h", value, mask));
    parity_clear(16'hFFFF, done);
    parity_expect(16'h0, "at the end of the case");
  endtask

  // Read from the falling apb_pclk edge the caller stands on. Each read's bit
  // must show when the pin fell before its event could land, the read in
  // the reset included, and must be clear once its crossing had ended.
  task automatic parity_expect_after_reset(input fakeram7_256x34_faults::read_record_t reads [$], input realtime fell,
                                           output logic [15:0] value);
    realtime sampled;
    int bit_index;
    parity_read(value, sampled, 1'b1);
    foreach (reads[r]) begin
      bit_index = parity_bit(reads[r].lane, reads[r].macro);
      if (fell < reads[r].at + EVENT_FLOOR_NS && value[bit_index] !== 1'b1)
        fail($sformatf("apb_presetn fell %0.2f ns after a failing read in lane %0d SRAM %0d, and PARITY reads %h after the reset",
                       fell - reads[r].at, reads[r].lane, reads[r].macro, value));
      if (fell > reads[r].at + HANDSHAKE_LIMIT_NS && value[bit_index] !== 1'b0)
        fail($sformatf("apb_presetn fell %0.2f ns after a failing read in lane %0d SRAM %0d, and PARITY still reads %h",
                       fell - reads[r].at, reads[r].lane, reads[r].macro, value));
    end
  endtask

  // CORE RESET ACROSS AN EVENT
  // rst_n falls a swept time after lane 0's SRAM 0 reads a failing word of
  // a lone frame, and the reset drops the frame, so no transmit read follows.
  // The event must show when its par_err cycle came EVENT_LIMIT_PCLK apb_pclk
  // cycles or more before the fall, and never when it came after the fall.
  // The last trial asserts both resets together, which drops the event.
  task automatic test_parity_core_reset();
    int offsets [12];
    int count;
    int waited;
    int delivered;
    bit found;
    bit both;
    realtime fell;
    realtime par_err_at;
    realtime done;
    logic [15:0] value;
    fakeram7_256x34_faults::read_record_t record;
    offsets = '{0, 1, 2, 4, 8, 16, 24, 32, 40, 48, 54, 8};
    delivered = 0;
    parity_start("parity_core_reset");
    parity_expect(16'h0, "before the case");
    fakeram7_256x34_faults::clear_records();
    fakeram7_256x34_faults::watching = 1'b1;
    foreach (offsets[k]) begin
      both = k == $size(offsets) - 1;
      if (next_slot != 0)
        fail($sformatf("case set up wrongly: frame after a core reset takes slot %0d", next_slot));
      queue_frame(FRAME_QAM, 100);
      waited = 0;
      while ((!frame_open || fakeram7_256x34_faults::written_at[0][0][0] < open_time) && waited < 2 * FRAME_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      if (fakeram7_256x34_faults::written_at[0][0][0] < open_time
          || fakeram7_256x34_faults::reads_since_write[0][0][0] != 0) begin
        fail("case set up wrongly: lane 0's word 0 not written, or already read");
        break;
      end
      count = fakeram7_256x34_faults::failed_reads.size();
      fakeram7_256x34_faults::flip(0, 0, 0, 33);
      next_failed_read(count, record, found);
      if (!found) begin
        fail("case set up wrongly: the flipped word was never read");
        break;
      end
      repeat (offsets[k])
        @(negedge clk);
      par_err_at = record.at + PAR_ERR_EDGES * period_ns;
      if (both) begin
        @(negedge clk);
        rst_n = 1'b0;
        input_queue.delete();
        core_reset_time = $realtime;
        fork
          apb_reset_now();
          core_cycles(CORE_RESET_CYCLES);
        join
        rst_n = 1'b1;
        core_release_time = $realtime;
      end else
        core_reset_pulse();
      fell = core_reset_time;
      wait_ready();
      repeat (EVENT_LIMIT_PCLK + 2)
        @(negedge apb_pclk);
      parity_read(value, done);
      if (value & ~16'h0001)
        fail($sformatf("PARITY reads %h after a core reset, with only lane 0's SRAM 0 failing", value));
      if (both && value[0] !== 1'b0)
        fail($sformatf("both resets fell %0.2f ns after par_err, and the event showed in PARITY", fell - par_err_at));
      else if (fell - par_err_at >= EVENT_LIMIT_PCLK * PCLK_PERIOD_NS && value[0] !== 1'b1)
        fail($sformatf("rst_n fell %0.2f ns after par_err, and the event never showed in PARITY", fell - par_err_at));
      else if (par_err_at - fell > 2 * period_ns + 0.001 && value[0] !== 1'b0)
        fail($sformatf("par_err began %0.2f ns after rst_n fell, at its third clk edge or later, and the event showed in PARITY",
                       par_err_at - fell));
      if (value[0] === 1'b1)
        delivered++;
      $display("parity_core_reset: %s %0.2f ns after par_err, PARITY %h", both ? "both resets" : "rst_n", fell - par_err_at,
               value);
      parity_clear(16'hFFFF, done);
      repeat (EVENT_LIMIT_PCLK + 2)
        @(negedge apb_pclk);
      parity_expect(16'h0, "with the frame dropped by the core reset");
    end
    $display("parity_core_reset: %0d of %0d events delivered across the core reset", delivered, $size(offsets));
    fakeram7_256x34_faults::watching = 1'b0;
    queue_frame(FRAME_FULL, 100);
    wait_outputs_done();
  endtask
`endif

  // WATCHDOG
  initial begin
    longint limit_cycles;
    limit_cycles = 100000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    #1;
    /* verilator lint_off ZERODLY */
    #(real'(limit_cycles) * period_ns);
    /* verilator lint_on ZERODLY */
    if (!finished) begin
      $display("BENCH FAIL: test %s timed out at cycle %0d", test_name, cycle);
      $fatal(1, "cfr_tb: watchdog");
    end
  end

  // MAIN
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "virus": test_virus();
      "backtoback": test_backtoback();
      "late_last": test_late_last();
      "unlike_gap": test_unlike_gap();
      "settings": test_settings();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "corners": test_corners();
      "capture": test_capture();
      "unused": test_unused();
      "stray": test_stray();
      "mix": test_mix();
      "write_phase": test_write_phase();
      "snapshot_edge": test_snapshot_edge();
      "reset_in_traffic": test_reset_in_traffic();
      "reset_in_access": test_reset_in_access();
      "reset_in_bist": test_reset_in_bist();
      "core_down_access": test_core_down_access();
`ifdef CFR_TB_PARITY
      "parity_flips": test_parity_flips();
      "parity_stream": test_parity_stream();
      "parity_clear": test_parity_clear();
      "parity_apb_reset": test_parity_apb_reset();
      "parity_core_reset": test_parity_core_reset();
`else
      "parity_flips", "parity_stream", "parity_clear", "parity_apb_reset", "parity_core_reset":
        fail($sformatf("test %s needs release 3.0", name));
`endif
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_bad_frames=%d", max_bad_frames));
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s seed %0d period %0.5f ns", test_name, seed, period_ns);
    start_bench();
    run_test(test_name);
    // More tests may follow in the same run, each from the state that the
    // one before leaves, as a list with commas.
    if ($value$plusargs("then=%s", then_name)) begin
      string name;
      name = "";
      for (int i = 0; i <= then_name.len(); i++) begin
        if (i == then_name.len() || then_name[i] == ",") begin
          $display("then %s", name);
          run_test(name);
          name = "";
        end else
          name = {name, then_name.substr(i, i)};
      end
    end
    finish_bench();
  end

endmodule
