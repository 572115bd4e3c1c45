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
  localparam int STATUS_SETTLE_PCLK = 24;
  localparam int RELEASE_EDGES = 5;                // clk edges from rst_n rising to the core out of reset
  localparam int SYNC_EDGES = 2;                   // the part taken by the reset synchronizer
  localparam int SNAPSHOT_EDGES = 3;               // clk edges from the core out of reset to its first snapshot
  localparam int SNAPSHOT_PCLK = 5;                // apb_pclk from that snapshot until a waiting read has returned
  localparam int STOPPED_WAIT_PCLK = 8;
  localparam int STATUS_WAIT_PCLK = 3;             // extra wait of a status read after either reset
  localparam int BIST_CYCLES = 10 * 256;           // March C- makes ten accesses to each word, one a cycle
  localparam int BIST_SLACK_PCLK = 48;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real PCLK_START_NS = 1.37;
  localparam real PCLK_SAMPLE_NS = 1.9;            // after the falling edge, just before the rising one
  localparam real SAMPLE_LEAD_NS = 0.05;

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

  cfr_top dut (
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
  int seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int unsigned noise_state = 32'h9E37_79B9;
  real period_ns = 0.90909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;
  int clock_edges = -1;                            // rising edges still allowed, -1 for a free clock
  longint cycle = 0;
  int errors = 0;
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
  bit bist_window = 1'b0;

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
    if (errors >= MAX_ERRORS) begin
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

  function automatic void accept_word(beat_t beat);
    words_accepted++;
    if (beat.first) begin
      if (frame_open)
        expect_error |= 2;
      frame_open = 1'b1;
      frame_fill = 0;
    end else if (!frame_open) begin
      expect_error |= 1;
      return;
    end
    frame_words[frame_fill] = beat.data;
    frame_fill++;
    if (frame_fill == FRAME_WORDS) begin
      cfr_frame frame;
      frame = new(frame_words, frame_serial);
      frame_serial++;
      expected_frames.push_back(frame);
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
    if (bad_frames >= MAX_BAD_FRAMES) begin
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

  function automatic void sample_core();
    if (!monitor_on)
      return;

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
    apb_read_expect(ADDR_ID, ID_VALUE);
    apb_read_expect(ADDR_CONTROL, 32'h1, 32'h1);
    apb_read_expect(ADDR_ERROR, 32'h0, 32'h3);
    apb_read_expect(ADDR_CANDIDATE0, {16'h0, CANDIDATE0_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE1, {16'h0, CANDIDATE1_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE2, {16'h0, CANDIDATE2_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CANDIDATE3, {16'h0, CANDIDATE3_DEFAULT}, 32'hFFFF);
    apb_read_expect(ADDR_CLIP_LEVEL, CLIP_DEFAULT, 32'h7FFF);
    apb_read_expect(ADDR_BIST_CONTROL, 32'h0);
    wait_clip_active(CLIP_DEFAULT, seen);
    apb_read(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b0 || data[3] !== 1'b0)
      fail($sformatf("BIST_STATUS after reset reads %h", data));
  endtask

  task automatic check_unlisted_addresses();
    apb_expect_error(1'b0, 12'h028);
    apb_expect_error(1'b0, 12'h005);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b1, 12'h011, 32'h0000_5A5A);
    apb_expect_error(1'b1, 12'h02C, 32'h0000_0001);
    apb_read_expect(ADDR_CANDIDATE0, {16'h0, reg_candidate[0]}, 32'hFFFF);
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
  task automatic core_reset_pulse(input bit offer_frame = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    input_queue.delete();
    core_reset_time = $realtime;
    repeat (CORE_RESET_CYCLES - 2)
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
    check_unlisted_addresses();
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

    // sym_first early: the frame restarts in the same slot. The cut comes
    // after word 96, so lane 0 gets two writes in two cycles.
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

    // An early sym_first right behind a word of lane 0, in the macro where a
    // transmit pass starts its read burst, leaves the cut word and the new
    // word 0 waiting in lane 0 together. After an idle gap that pass starts
    // a fixed time after the first frame's last word, so the cut is swept
    // over lane 0's word 8 to 14 of the third frame to meet the burst.
    for (int j = 8; j <= 14; j++) begin
      queue_frame(FRAME_QAM, 100);
      queue_frame(FRAME_QAM, 100);
      make_frame(FRAME_FULL, words);
      queue_words(words, 100, 1'b0, LANES * j + 1);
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
    if (error !== 1'b0 || data !== ID_VALUE)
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
    apb_read_expect(ADDR_ID, ID_VALUE);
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

  // fail map of the faults that +sram_stuck_bit plants
  function automatic logic [15:0] planted_fail_map();
    logic [15:0] fail_map;
    fail_map = 16'h0003;
    for (int lane = 1; lane < LANES; lane++)
      fail_map[2 * lane + lane % 2] = 1'b1;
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
  // or, in lane 0, hold at a bit that frames of -8 symbols leave at 0.
  task automatic test_bist_fault();
    if (!$test$plusargs("sram_stuck_bit"))
      fail("test bist_fault needs +sram_stuck_bit");
    apb_write(ADDR_CONTROL, 32'h0);
    check_idle_status();
    run_bist(planted_fail_map());
    run_bist(planted_fail_map());
    apb_write(ADDR_CONTROL, 32'h1);
    queue_frame(FRAME_NEGATIVE, 100);
    queue_frame(FRAME_SILENT, 100);
    wait_outputs_done();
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
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s seed %0d period %0.5f ns", test_name, seed, period_ns);
    start_bench();
    case (test_name)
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
      "mix": test_mix();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
