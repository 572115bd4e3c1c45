// Polyphase root-raised-cosine interpolator that gives four samples a cycle.
module cfr_interp #(
  parameter bit SEARCH = 1'b0,
  parameter int WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,          // prefetch of a new frame begins
  input  logic [31:0]           word,           // prefetch queue head
  input  logic                  word_ready,
  output logic                  pop,
  input  logic                  load,           // next cycle is the frame's first
  input  logic                  shift,
  input  logic [3:0][4:0]       phase,          // one-hot cycle number mod 5, a copy for each sample
  output logic [3:0][WIDTH-1:0] out_i,
  output logic [3:0][WIDTH-1:0] out_q
);

  import cfr_pkg::*;

  // SIZES
  localparam int COEF_BITS = SEARCH ? 8 : 12;
  // The largest sum of absolute coefficients over a phase is below
  // 2^(COEF_BITS-1) for every span, so eight times it fits COEF_BITS + 3 bits.
  localparam int ACC_BITS = COEF_BITS + 3;
  localparam int TAPS = SPAN + 1;
  localparam int FIRST_SYMBOL = LANE_SYMBOLS - SPAN / 2 + 1;
  localparam int SPARE = FIRST_SYMBOL % 4;
  localparam int FILL_SYMBOLS = SPARE + TAPS;
  localparam int FILL_WORDS = (FILL_SYMBOLS + 3) / 4;
  localparam int FULL_WORDS = FILL_SYMBOLS / 4;
  localparam int KEEP = SPARE + SPAN;
  localparam int GROUP = 4;
  localparam int LIMIT = 2 ** (WIDTH - 1) - 1;

  // COEFFICIENTS
  function automatic int table_value(input int phase_index, input int tap);
    if (SEARCH) begin
      return int'(cfr_coef_pkg::search_coef(SPAN, phase_index, tap));
    end
    return int'(cfr_coef_pkg::tx_coef(SPAN, phase_index, tap));
  endfunction

  // Sample s of a cycle with phase r is t = 4r + s past a multiple of 20. Its
  // symbol is one past the window base when 4r + s crosses 10, so its taps
  // move up by one window position.
  function automatic int tap_coef(input int sample, input int r, input int position);
    int t;
    int sample_phase;
    int offset;
    t = 4 * r + sample;
    sample_phase = t % 10;
    offset = t / 10 - (4 * r) / 10;
    if (offset == 0) begin
      return (position < SPAN) ? table_value(sample_phase, position) : 0;
    end
    return (position > 0) ? table_value(sample_phase, position - 1) : 0;
  endfunction

  function automatic bit tap_used(input int sample, input int position);
    for (int r = 0; r < 5; r++) begin
      if (tap_coef(sample, r, position) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_used(input int sample);
    for (int j = 0; j < TAPS; j++) begin
      if (tap_used(sample, j)) begin
        return j;
      end
    end
    return TAPS;
  endfunction

  function automatic int last_used(input int sample);
    for (int j = TAPS - 1; j >= 0; j--) begin
      if (tap_used(sample, j)) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Used taps are summed in groups of four. A single tap left over joins
  // the group below it.
  function automatic int group_count(input int sample);
    int used;
    used = last_used(sample) - first_used(sample) + 1;
    if (used <= 0) begin
      return 0;
    end else if (used < GROUP || used % GROUP > 1) begin
      return used / GROUP + 1;
    end
    return used / GROUP;
  endfunction

  function automatic int group_low(input int sample, input int group);
    return first_used(sample) + GROUP * group;
  endfunction

  function automatic int group_high(input int sample, input int group);
    if (group == group_count(sample) - 1) begin
      return last_used(sample) + 1;
    end
    return first_used(sample) + GROUP * (group + 1);
  endfunction

  // Width of a group sum from its reachable range, symbols -8 to 7.
  function automatic int group_bits(input int sample, input int low, input int high);
    int most;
    int least;
    int bits;
    most = 0;
    least = 0;
    for (int r = 0; r < 5; r++) begin
      int top;
      int bottom;
      top = 0;
      bottom = 0;
      for (int j = low; j < high; j++) begin
        int c;
        c = tap_coef(sample, r, j);
        top = top + ((c > 0) ? 7 * c : -8 * c);
        bottom = bottom - ((c > 0) ? 8 * c : -7 * c);
      end
      most = (top > most) ? top : most;
      least = (bottom < least) ? bottom : least;
    end
    bits = 1;
    while (most > 2 ** (bits - 1) - 1 || least < -(2 ** (bits - 1))) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int window_low();
    int low;
    low = TAPS;
    for (int s = 0; s < 4; s++) begin
      low = (first_used(s) < low) ? first_used(s) : low;
    end
    return low;
  endfunction

  localparam int WINDOW_LOW = window_low();

  // FILL
  // The frame's first words are gathered while the previous frame still runs.
  logic                         filling;
  logic [2:0]                   fill_count;
  logic                         take;
  logic [FILL_SYMBOLS-1:0][7:0] fill_buffer;

  assign take = filling && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_count <= '0;
    end else if (start) begin
      filling <= 1'b1;
      fill_count <= '0;
    end else if (take) begin
      fill_count <= fill_count + 3'd1;
      if (fill_count == 3'(FILL_WORDS - 1)) begin
        filling <= 1'b0;
      end
    end
  end

  for (genvar w = 0; w < FILL_WORDS; w++) begin : g_fill_word
    for (genvar i = 0; i < 4; i++) begin : g_fill_symbol
      if (4 * w + i < FILL_SYMBOLS) begin : g_used
        always_ff @(posedge clk) begin
          if (take && fill_count == 3'(w)) begin
            fill_buffer[4 * w + i] <= word[8 * i +: 8];
          end
        end
      end
    end
  end

  // SYMBOL STREAM
  // A partly used last fill word stays at the queue head for the pass.
  // Once the queue has given all 128 symbols, the kept start of the frame
  // closes the circle.
  logic [7:0]                    position;  // queue symbols used by the frame
  logic                          from_queue;
  logic [7:0]                    symbol;
  logic [TAPS-1:WINDOW_LOW][7:0] window;    // taps below WINDOW_LOW have no weight
  logic [KEEP-1:0][7:0]          keep;

  assign from_queue = !position[7];
  assign symbol = from_queue ? word[8 * position[1:0] +: 8] : keep[0];
  assign pop = (take && (fill_count < 3'(FULL_WORDS)))
               || (shift && from_queue && (position[1:0] == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd128;
    end else if (load) begin
      position <= 8'(FILL_SYMBOLS);
    end else if (shift && from_queue) begin
      position <= position + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      window <= fill_buffer[SPARE + TAPS - 1 : SPARE + WINDOW_LOW];
    end else if (shift) begin
      window <= {symbol, window[TAPS-1:WINDOW_LOW+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      keep <= fill_buffer[KEEP-1:0];
    end else if (shift && !from_queue) begin
      keep <= {keep[KEEP-1], keep[KEEP-1:1]};
    end
  end

  // TAP PRODUCTS AND GROUP SUMS
  // The rounding half is added with the group sums, ahead of the shift by 3.
  // Sums run modulo 2^ACC_BITS, which holds the exact total.
  logic [3:0][ACC_BITS-4:0] acc_i;
  logic [3:0][ACC_BITS-4:0] acc_q;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    localparam int GROUPS = group_count(s);

    logic [TAPS-1:WINDOW_LOW][COEF_BITS-1:0] coef;
    logic [GROUPS:0][ACC_BITS-1:0]           chain_i;
    logic [GROUPS:0][ACC_BITS-1:0]           chain_q;

    for (genvar j = WINDOW_LOW; j < TAPS; j++) begin : g_tap
      localparam logic [COEF_BITS-1:0] C0 = COEF_BITS'(tap_coef(s, 0, j));
      localparam logic [COEF_BITS-1:0] C1 = COEF_BITS'(tap_coef(s, 1, j));
      localparam logic [COEF_BITS-1:0] C2 = COEF_BITS'(tap_coef(s, 2, j));
      localparam logic [COEF_BITS-1:0] C3 = COEF_BITS'(tap_coef(s, 3, j));
      localparam logic [COEF_BITS-1:0] C4 = COEF_BITS'(tap_coef(s, 4, j));

      assign coef[j] = ({COEF_BITS{phase[s][0]}} & C0)
                       | ({COEF_BITS{phase[s][1]}} & C1)
                       | ({COEF_BITS{phase[s][2]}} & C2)
                       | ({COEF_BITS{phase[s][3]}} & C3)
                       | ({COEF_BITS{phase[s][4]}} & C4);
    end

    assign chain_i[0] = ACC_BITS'(4);
    assign chain_q[0] = ACC_BITS'(4);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = group_low(s, g);
      localparam int HIGH = group_high(s, g);
      localparam int BITS = group_bits(s, LOW, HIGH);

      logic signed [BITS-1:0] sum_i;
      logic signed [BITS-1:0] sum_q;
      logic signed [BITS-1:0] group_i;
      logic signed [BITS-1:0] group_q;

      always_comb begin
        logic signed [COEF_BITS+3:0] product_i;
        logic signed [COEF_BITS+3:0] product_q;
        sum_i = '0;
        sum_q = '0;
        for (int j = LOW; j < HIGH; j++) begin
          product_i = signed'(coef[j]) * signed'(window[j][7:4]);
          product_q = signed'(coef[j]) * signed'(window[j][3:0]);
          sum_i = sum_i + BITS'(product_i);
          sum_q = sum_q + BITS'(product_q);
        end
      end

      always_ff @(posedge clk) begin
        group_i <= sum_i;
        group_q <= sum_q;
      end

      assign chain_i[g+1] = chain_i[g] + ACC_BITS'(group_i);
      assign chain_q[g+1] = chain_q[g] + ACC_BITS'(group_q);
    end

    // FINAL SUM
    always_ff @(posedge clk) begin
      acc_i[s] <= chain_i[GROUPS][ACC_BITS-1:3];
      acc_q[s] <= chain_q[GROUPS][ACC_BITS-1:3];
    end
  end

  // ROUND AND SATURATE
  function automatic logic [WIDTH-1:0] saturate(input logic [ACC_BITS-4:0] value);
    if (signed'(value) > (ACC_BITS-3)'(LIMIT)) begin
      return WIDTH'(LIMIT);
    end else if (signed'(value) < -(ACC_BITS-3)'(LIMIT)) begin
      return WIDTH'(-LIMIT);
    end
    return value[WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      out_i[s] <= saturate(acc_i[s]);
      out_q[s] <= saturate(acc_q[s]);
    end
  end

  // CHECKS START
  // The checks wait for a first reset, because a simulation from a random
  // start state holds no meaningful state before it. The flag feeds only
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (load) begin
        assert (!filling && fill_count == 3'(FILL_WORDS)) else $error("frame window loaded before its fill completed");
      end
      if (shift && from_queue) begin
        assert (word_ready) else $error("prefetch queue ran dry during a pass");
      end
      if (start) begin
        assert (!filling && !from_queue) else $error("fill started while the queue still serves a pass");
      end
    end
  end

endmodule
