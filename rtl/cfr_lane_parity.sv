// Subcarrier lane of release 3.0, with parity on the frame buffer's words.
module cfr_lane_parity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot,
  input  logic        wr_valid,
  input  logic [3:0]  wr_slot,
  input  logic [4:0]  wr_word,
  input  logic [31:0] wr_data,
  input  logic        frm_start,
  input  logic [3:0]  frm_slot,
  output logic        srch_valid,
  output logic        srch_last,
  output logic [63:0] srch_data,
  output logic        tx_valid,
  output logic        tx_first,
  output logic [95:0] tx_data,
  input  logic        rot_valid,
  input  logic [1:0]  rot_turn,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic [1:0]  par_err,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import cfr_pkg::*;

  // INPUT REGISTERS
  logic        reset_n;
  logic [2:0]  slot_q;
  logic        wr_valid_q;
  logic [3:0]  wr_slot_q;
  logic [4:0]  wr_word_q;
  logic [31:0] wr_data_q;
  logic        frm_start_q;
  logic [3:0]  frm_slot_q;
  logic        rot_valid_q;
  logic [1:0]  rot_turn_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid_q <= 1'b0;
      frm_start_q <= 1'b0;
      rot_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      frm_start_q <= frm_start;
      rot_valid_q <= rot_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot;
    wr_slot_q <= wr_slot;
    wr_word_q <= wr_word;
    wr_data_q <= wr_data;
    frm_slot_q <= frm_slot;
    rot_turn_q <= rot_turn;
  end

  // SEQUENCER
  logic [3:0] search_fill_slot;
  logic       search_start;
  logic [3:0] search_slot;
  logic       search_load;
  logic       search_shift;
  logic [3:0][4:0] search_phase;
  logic       search_first;
  logic       search_enable;
  logic       tx_start;
  logic [3:0] tx_slot;
  logic       tx_load;
  logic       tx_shift;
  logic [3:0][4:0] tx_phase;
  logic       tx_first_angle;
  logic       tx_enable;
  logic [1:0] tx_turn;

  cfr_lane_seq u_seq (
    .clk            (clk),
    .rst_n          (reset_n),
    .frm_start      (frm_start_q),
    .frm_slot       (frm_slot_q),
    .fill_slot      (search_fill_slot),
    .rot_valid      (rot_valid_q),
    .rot_turn       (rot_turn_q),
    .search_start   (search_start),
    .search_slot    (search_slot),
    .search_load    (search_load),
    .search_shift   (search_shift),
    .search_phase   (search_phase),
    .search_first   (search_first),
    .search_enable  (search_enable),
    .tx_start       (tx_start),
    .tx_slot        (tx_slot),
    .tx_load        (tx_load),
    .tx_shift       (tx_shift),
    .tx_phase       (tx_phase),
    .tx_first_angle (tx_first_angle),
    .tx_enable      (tx_enable),
    .tx_turn        (tx_turn),
    .srch_valid     (srch_valid),
    .srch_last      (srch_last),
    .tx_valid       (tx_valid),
    .tx_first       (tx_first)
  );

  // FRAME BUFFER
  logic [31:0]      search_word;
  logic             search_ready;
  logic             search_pop;
  logic [31:0]      tx_word;
  logic             tx_ready;
  logic             tx_pop;
  logic             bist_busy;
  logic             bist_enable;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_value;
  logic [1:0][33:0] bist_read_data;
  logic [1:0]       parity_fail;

  cfr_lane_buffer #(
    .PARITY (1'b1)
  ) u_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid_q),
    .wr_slot        (wr_slot_q),
    .wr_word        (wr_word_q),
    .wr_data        (wr_data_q),
    .search_start   (search_start),
    .search_slot    (search_slot),
    .search_frame_slot (search_fill_slot),
    .search_word    (search_word),
    .search_ready   (search_ready),
    .search_pop     (search_pop),
    .tx_start       (tx_start),
    .tx_slot        (tx_slot),
    .tx_word        (tx_word),
    .tx_ready       (tx_ready),
    .tx_pop         (tx_pop),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_value     (bist_value),
    .bist_read_data (bist_read_data),
    .parity_fail    (parity_fail)
  );

  // SEARCH PATH
  logic                        search_clk;
  logic [3:0][SEARCH_BITS-1:0] search_i;
  logic [3:0][SEARCH_BITS-1:0] search_q;
  logic [3:0][SEARCH_BITS-1:0] srch_i;
  logic [3:0][SEARCH_BITS-1:0] srch_q;

  cfr_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (search_enable),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  cfr_interp #(
    .SEARCH (1'b1),
    .WIDTH  (SEARCH_BITS)
  ) u_search_interp (
    .clk        (search_clk),
    .rst_n      (reset_n),
    .start      (search_start),
    .word       (search_word),
    .word_ready (search_ready),
    .pop        (search_pop),
    .load       (search_load),
    .shift      (search_shift),
    .phase      (search_phase),
    .out_i      (search_i),
    .out_q      (search_q)
  );

  cfr_slot_shift #(
    .WIDTH (SEARCH_BITS)
  ) u_search_shift (
    .clk   (search_clk),
    .rst_n (reset_n),
    .slot  (slot_q),
    .first (search_first),
    .turn  (2'd0),
    .in_i  (search_i),
    .in_q  (search_q),
    .out_i (srch_i),
    .out_q (srch_q)
  );

  // TRANSMIT PATH
  logic                    tx_clk;
  logic [3:0][TX_BITS-1:0] shaped_i;
  logic [3:0][TX_BITS-1:0] shaped_q;
  logic [3:0][TX_BITS-1:0] tx_i;
  logic [3:0][TX_BITS-1:0] tx_q;

  cfr_clock_gate u_tx_gate (
    .clk       (clk),
    .enable    (tx_enable),
    .scan_en   (scan_en),
    .gated_clk (tx_clk)
  );

  cfr_interp #(
    .SEARCH (1'b0),
    .WIDTH  (TX_BITS)
  ) u_tx_interp (
    .clk        (tx_clk),
    .rst_n      (reset_n),
    .start      (tx_start),
    .word       (tx_word),
    .word_ready (tx_ready),
    .pop        (tx_pop),
    .load       (tx_load),
    .shift      (tx_shift),
    .phase      (tx_phase),
    .out_i      (shaped_i),
    .out_q      (shaped_q)
  );

  // The slot shift's last register is the transmit output register and
  // applies the frame's turn together with the slot quadrant.
  cfr_slot_shift #(
    .WIDTH (TX_BITS)
  ) u_tx_shift (
    .clk   (tx_clk),
    .rst_n (reset_n),
    .slot  (slot_q),
    .first (tx_first_angle),
    .turn  (tx_turn),
    .in_i  (shaped_i),
    .in_q  (shaped_q),
    .out_i (tx_i),
    .out_q (tx_q)
  );

  // MEMORY BIST
  logic bist_clk;
  logic bist_clock_enable;

  assign bist_clock_enable = !reset_n || bist_start_q || bist_busy;

  cfr_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  cfr_mbist #(
    .PARITY (1'b1)
  ) u_mbist (
    .clk          (bist_clk),
    .rst_n        (reset_n),
    .start        (bist_start_q),
    .read_data    (bist_read_data),
    .busy         (bist_busy),
    .sram_enable  (bist_enable),
    .sram_write   (bist_write),
    .sram_address (bist_address),
    .sram_value   (bist_value),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      par_err <= '0;
    end else begin
      par_err <= parity_fail;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_out
    assign srch_data[16 * s +: 16] = {srch_q[s], srch_i[s]};
    assign tx_data[24 * s +: 24] = {tx_q[s], tx_i[s]};
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CHECKS START
  // The checks wait for a first reset, because a simulation from a random
  // start state holds no meaningful state before it. The flag feeds only
  // assertions, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      for (int s = 0; s < 4; s++) begin
        if (srch_valid) begin
          assert (srch_i[s] != 8'h80 && srch_q[s] != 8'h80) else $error("search sample at -128");
        end
        if (tx_valid) begin
          assert (tx_i[s] != 12'h800 && tx_q[s] != 12'h800) else $error("transmit sample at -2048");
        end
      end
    end
  end

endmodule
