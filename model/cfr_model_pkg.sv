package cfr_model_pkg;

  import cfr_pkg::*;

  // SETTINGS
  typedef struct packed {
    logic [3:0][15:0] candidate;   // candidate c in [c], lane l turns in [2l+1:2l]
    logic [14:0] clip_level;       // after the floor
  } cfr_settings_t;

  localparam int PHASES = 10;
  localparam int CANDIDATES = 4;
  localparam int COMB_TAPS = 9;
  localparam int COMB_STEP = 8;
  localparam int COMB_WEIGHT [COMB_TAPS] = '{1, 8, 28, 56, 70, 56, 28, 8, 1};
  localparam int SHIFT_COS [4] = '{256, 237, 181, 98};
  localparam int SHIFT_SIN [4] = '{0, 98, 181, 237};

  // RELEASE 3.0
  localparam logic [31:0] PARITY_RELEASE_ID = 32'h4346_5250;
  localparam logic [11:0] PARITY_REGISTER_ADDRESS = 12'h028;

  // COEFFICIENT TABLES
  int tx_table [PHASES][SPAN];
  int search_table [PHASES][SPAN];
  int clip_table [16:63];
  bit tables_ready = 1'b0;

  function automatic void load_tables();
    if (tables_ready)
      return;
    for (int p = 0; p < PHASES; p++) begin
      for (int m = 0; m < SPAN; m++) begin
        tx_table[p][m] = int'(cfr_coef_pkg::tx_coef(SPAN, p, m));
        search_table[p][m] = int'(cfr_coef_pkg::search_coef(SPAN, p, m));
      end
    end
    for (int i = 16; i < 64; i++)
      clip_table[i] = int'($floor(4096.0 / $sqrt(real'(i) + 0.5) + 0.5));
    tables_ready = 1'b1;
  endfunction

  // ARITHMETIC HELPERS
  function automatic int sat(int value, int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  // round half up
  function automatic int round_shift(int value, int shift);
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  // multiply by j^turn
  function automatic void quarter_turn(input int i, input int q, input int turn, output int i_out, output int q_out);
    case (turn & 3)
      0: begin
        i_out = i;
        q_out = q;
      end
      1: begin
        i_out = -q;
        q_out = i;
      end
      2: begin
        i_out = -i;
        q_out = -q;
      end
      default: begin
        i_out = q;
        q_out = -i;
      end
    endcase
  endfunction

  function automatic int lane_turn(logic [15:0] table_bits, int lane);
    return int'(table_bits[2 * lane +: 2]);
  endfunction

  function automatic int lane_subcarrier(int lane);
    return 2 * lane - 7;
  endfunction

  // STORED WORD PARITY
  // Bit 32 is odd parity over bits 15:0 and bit 33 over bits 31:16.
  function automatic logic [33:0] stored_word(logic [31:0] word);
    return {~^word[31:16], ~^word[15:0], word};
  endfunction

  // failing halves of a stored word, the high half in bit 1
  function automatic logic [1:0] parity_failures(logic [33:0] word);
    return {^{word[33], word[31:16]} == 1'b0, ^{word[32], word[15:0]} == 1'b0};
  endfunction

  // PARITY bit of a lane's SRAM
  function automatic int parity_bit(int lane, int sram);
    return 2 * lane + sram;
  endfunction

  // PARITY after one apb_pclk edge. An event at the edge of a clearing
  // write sets its bit again.
  function automatic logic [15:0] parity_next(logic [15:0] value, logic [15:0] events, logic [15:0] cleared);
    return events | (value & ~cleared);
  endfunction

  // lane symbol, I or Q
  function automatic int lane_symbol(logic [31:0] words [FRAME_WORDS], int lane, int n, bit take_q);
    logic [31:0] word;
    logic [7:0] symbol;
    logic signed [3:0] part;
    word = words[LANES * (n / 4) + lane];
    symbol = word[8 * (n % 4) +: 8];
    part = take_q ? symbol[3:0] : symbol[7:4];
    return int'(part);
  endfunction

  // slot shift of sample t
  function automatic void slot_shift(input int i, input int q, input int lane, input int t, input int limit,
                                     output int i_out, output int q_out);
    int angle;
    int fine;
    int u;
    int v;
    int i1;
    int q1;
    angle = ((lane_subcarrier(lane) * t) % 16 + 16) % 16;
    fine = angle & 3;
    u = i * SHIFT_COS[fine] - q * SHIFT_SIN[fine];
    v = i * SHIFT_SIN[fine] + q * SHIFT_COS[fine];
    i1 = sat(round_shift(u, 8), limit);
    q1 = sat(round_shift(v, 8), limit);
    quarter_turn(i1, q1, angle >> 2, i_out, q_out);
  endfunction

  // clipper gain, 1024 is unity
  function automatic int clip_gain(int i, int q, int level);
    longint m2;
    longint limit2;
    longint scaled;
    int bits;
    int shift;
    int index;
    m2 = longint'(i) * i + longint'(q) * q;
    limit2 = longint'(level) * level;
    if (m2 <= limit2)
      return 1024;
    bits = 0;
    while ((m2 >> bits) != 0)
      bits++;
    shift = (30 - bits) >> 1;
    index = int'((m2 << (2 * shift)) >> 24);
    scaled = ((longint'(level) * clip_table[index]) << shift) >> 14;
    if (scaled > 1023)
      return 1023;
    return int'(scaled);
  endfunction

  function automatic int apply_gain(int value, int gain);
    return round_shift(value * gain, 10);
  endfunction

  // FRAME MODEL
  class cfr_frame;

    logic [31:0] words [FRAME_WORDS];              // as the search pass reads them
    logic [31:0] tx_words [FRAME_WORDS];           // as the transmit pass reads them
    int id;

    // lanes, slot shifted, transmit before its turn
    int search_i [LANES][FRAME_SAMPLES];
    int search_q [LANES][FRAME_SAMPLES];
    int shift_i [LANES][FRAME_SAMPLES];
    int shift_q [LANES][FRAME_SAMPLES];

    // choice
    cfr_settings_t settings;
    int peak [CANDIDATES];
    int choice;
    int turn [LANES];

    // transmit lanes after their turn, composite, clipper and output
    int tx_i [LANES][FRAME_SAMPLES];
    int tx_q [LANES][FRAME_SAMPLES];
    int sum_i [FRAME_SAMPLES];
    int sum_q [FRAME_SAMPLES];
    int clip_i [FRAME_SAMPLES];
    int clip_q [FRAME_SAMPLES];
    int out_i [FRAME_SAMPLES];
    int out_q [FRAME_SAMPLES];
    int clipped;

    function new(logic [31:0] frame_words [FRAME_WORDS], int frame_id = 0);
      load_tables();
      words = frame_words;
      tx_words = frame_words;
      id = frame_id;
      run_lanes();
    endfunction

    // A corrupted stored word reaches the passes that read it unchanged.
    function void corrupt(int word, logic [31:0] value, bit in_search = 1'b1, bit in_transmit = 1'b1);
      if (in_search)
        words[word] = value;
      if (in_transmit)
        tx_words[word] = value;
      run_lane(word % LANES);
    endfunction

    // interpolators and slot shifts
    function void run_lanes();
      for (int lane = 0; lane < LANES; lane++)
        run_lane(lane);
    endfunction

    function void run_lane(int lane);
      int x_i [LANE_SYMBOLS];
      int x_q [LANE_SYMBOLS];
      int y_i [LANE_SYMBOLS];
      int y_q [LANE_SYMBOLS];
      int acc_tx_i;
      int acc_tx_q;
      int acc_search_i;
      int acc_search_q;
      int symbol;
      int t;
      for (int n = 0; n < LANE_SYMBOLS; n++) begin
        x_i[n] = lane_symbol(words, lane, n, 1'b0);
        x_q[n] = lane_symbol(words, lane, n, 1'b1);
        y_i[n] = lane_symbol(tx_words, lane, n, 1'b0);
        y_q[n] = lane_symbol(tx_words, lane, n, 1'b1);
      end
      for (int n = 0; n < LANE_SYMBOLS; n++) begin
        for (int p = 0; p < PHASES; p++) begin
          acc_tx_i = 0;
          acc_tx_q = 0;
          acc_search_i = 0;
          acc_search_q = 0;
          for (int m = 0; m < SPAN; m++) begin
            symbol = (n + m - SPAN / 2 + 1 + LANE_SYMBOLS) % LANE_SYMBOLS;
            acc_tx_i += tx_table[p][m] * y_i[symbol];
            acc_tx_q += tx_table[p][m] * y_q[symbol];
            acc_search_i += search_table[p][m] * x_i[symbol];
            acc_search_q += search_table[p][m] * x_q[symbol];
          end
          t = PHASES * n + p;
          slot_shift(sat(round_shift(acc_search_i, 3), SEARCH_MAX), sat(round_shift(acc_search_q, 3), SEARCH_MAX),
                     lane, t, SEARCH_MAX, search_i[lane][t], search_q[lane][t]);
          slot_shift(sat(round_shift(acc_tx_i, 3), TX_MAX), sat(round_shift(acc_tx_q, 3), TX_MAX),
                     lane, t, TX_MAX, shift_i[lane][t], shift_q[lane][t]);
        end
      end
    endfunction

    // chooser to output, for one set
    function void run_top(cfr_settings_t frame_settings);
      int turned_i;
      int turned_q;
      int composite_i;
      int composite_q;
      int power;
      int gain;
      int error_i [FRAME_SAMPLES];
      int error_q [FRAME_SAMPLES];
      int guard_i;
      int guard_q;
      int tap;

      settings = frame_settings;

      // candidate peaks
      for (int c = 0; c < CANDIDATES; c++) begin
        peak[c] = 0;
        for (int t = 0; t < FRAME_SAMPLES; t++) begin
          composite_i = 0;
          composite_q = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            quarter_turn(search_i[lane][t], search_q[lane][t], lane_turn(settings.candidate[c], lane), turned_i, turned_q);
            composite_i += turned_i;
            composite_q += turned_q;
          end
          power = composite_i * composite_i + composite_q * composite_q;
          if (power > peak[c])
            peak[c] = power;
        end
      end

      // choice, ties to the lower index
      choice = 0;
      for (int c = 1; c < CANDIDATES; c++)
        if (peak[c] < peak[choice])
          choice = c;
      for (int lane = 0; lane < LANES; lane++)
        turn[lane] = lane_turn(settings.candidate[choice], lane);

      // transmit sum and clipper
      clipped = 0;
      for (int t = 0; t < FRAME_SAMPLES; t++) begin
        sum_i[t] = 0;
        sum_q[t] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          quarter_turn(shift_i[lane][t], shift_q[lane][t], turn[lane], tx_i[lane][t], tx_q[lane][t]);
          sum_i[t] += tx_i[lane][t];
          sum_q[t] += tx_q[lane][t];
        end
        gain = clip_gain(sum_i[t], sum_q[t], int'(settings.clip_level));
        if (gain != 1024)
          clipped++;
        clip_i[t] = apply_gain(sum_i[t], gain);
        clip_q[t] = apply_gain(sum_q[t], gain);
        error_i[t] = clip_i[t] - sum_i[t];
        error_q[t] = clip_q[t] - sum_q[t];
      end

      // guard comb on the clip error, zeros outside the frame
      for (int t = 0; t < FRAME_SAMPLES; t++) begin
        guard_i = 0;
        guard_q = 0;
        for (int k = 0; k < COMB_TAPS; k++) begin
          tap = t + COMB_STEP * k - COMB_STEP * (COMB_TAPS / 2);
          if (tap >= 0 && tap < FRAME_SAMPLES) begin
            guard_i += COMB_WEIGHT[k] * error_i[tap];
            guard_q += COMB_WEIGHT[k] * error_q[tap];
          end
        end
        out_i[t] = sat(round_shift(clip_i[t] - round_shift(guard_i, 8), 4), OUT_MAX);
        out_q[t] = sat(round_shift(clip_q[t] - round_shift(guard_q, 8), 4), OUT_MAX);
      end
    endfunction

    // out_data field of sample t
    function logic [19:0] out_field(int t);
      logic [9:0] field_i;
      logic [9:0] field_q;
      field_i = out_i[t][9:0];
      field_q = out_q[t][9:0];
      return {field_q, field_i};
    endfunction

  endclass

  // register values, clip floor applied
  function automatic cfr_settings_t make_settings(logic [15:0] candidate0, logic [15:0] candidate1,
                                                  logic [15:0] candidate2, logic [15:0] candidate3, int clip_level);
    cfr_settings_t settings;
    settings.candidate[0] = candidate0;
    settings.candidate[1] = candidate1;
    settings.candidate[2] = candidate2;
    settings.candidate[3] = candidate3;
    settings.clip_level = clip_level < CLIP_FLOOR ? 15'(CLIP_FLOOR) : 15'(clip_level);
    return settings;
  endfunction

endpackage
