// Peak reducer slice of release 3.0: eight parity lanes, the shared hub and the PARITY register.
module cfr_top_parity
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  input  logic        sym_first,
  input  logic [31:0] sym_data,
  output logic        sym_ready,

  output logic        out_valid,
  output logic        out_first,
  output logic [79:0] out_data,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  // RESETS
  // The core reset reaches the lanes and the hub through three ordinary
  // stages, the last one copied for every lane so that all see it at once.
  logic             core_sync_n;
  logic             apb_rst_n;
  logic [1:0]       core_pipe_n;
  logic [LANES-1:0] lane_rst_n;
  logic             core_rst_n;

  cfr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  cfr_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    core_pipe_n <= {core_pipe_n[0], core_sync_n};
    lane_rst_n <= {LANES{core_pipe_n[1]}};
    core_rst_n <= core_pipe_n[1];
  end

  // LANE SIGNALS
  logic [LANES-1:0]          wr_valid;
  logic [3:0]                wr_slot;
  logic [4:0]                wr_word;
  logic [31:0]               wr_data;
  logic                      frm_start;
  logic [3:0]                frm_slot;
  logic [LANES-1:0]          srch_valid;
  logic [LANES-1:0]          srch_last;
  logic [LANES-1:0][63:0]    srch_data;
  logic [LANES-1:0]          tx_valid;
  logic [LANES-1:0]          tx_first;
  logic [LANES-1:0][95:0]    tx_data;
  logic                      rot_valid;
  logic [2*LANES-1:0]        rot_turn;
  logic                      bist_start;
  logic [LANES-1:0]          bist_done;
  logic [2*LANES-1:0]        bist_fail;
  logic [2*LANES-1:0]        par_err;

  // LANES
  cfr_lane_parity u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .slot       (3'd0),
    .wr_valid   (wr_valid[0]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[0]),
    .srch_last  (srch_last[0]),
    .srch_data  (srch_data[0]),
    .tx_valid   (tx_valid[0]),
    .tx_first   (tx_first[0]),
    .tx_data    (tx_data[0]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[1:0]),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[1:0]),
    .par_err    (par_err[1:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  cfr_lane_parity u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .slot       (3'd1),
    .wr_valid   (wr_valid[1]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[1]),
    .srch_last  (srch_last[1]),
    .srch_data  (srch_data[1]),
    .tx_valid   (tx_valid[1]),
    .tx_first   (tx_first[1]),
    .tx_data    (tx_data[1]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[3:2]),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[3:2]),
    .par_err    (par_err[3:2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  cfr_lane_parity u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .slot       (3'd2),
    .wr_valid   (wr_valid[2]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[2]),
    .srch_last  (srch_last[2]),
    .srch_data  (srch_data[2]),
    .tx_valid   (tx_valid[2]),
    .tx_first   (tx_first[2]),
    .tx_data    (tx_data[2]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[5:4]),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[5:4]),
    .par_err    (par_err[5:4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  cfr_lane_parity u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .slot       (3'd3),
    .wr_valid   (wr_valid[3]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[3]),
    .srch_last  (srch_last[3]),
    .srch_data  (srch_data[3]),
    .tx_valid   (tx_valid[3]),
    .tx_first   (tx_first[3]),
    .tx_data    (tx_data[3]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[7:6]),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[7:6]),
    .par_err    (par_err[7:6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  cfr_lane_parity u_lane4 (
    .clk        (clk),
    .rst_n      (lane_rst_n[4]),
    .slot       (3'd4),
    .wr_valid   (wr_valid[4]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[4]),
    .srch_last  (srch_last[4]),
    .srch_data  (srch_data[4]),
    .tx_valid   (tx_valid[4]),
    .tx_first   (tx_first[4]),
    .tx_data    (tx_data[4]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[9:8]),
    .bist_start (bist_start),
    .bist_done  (bist_done[4]),
    .bist_fail  (bist_fail[9:8]),
    .par_err    (par_err[9:8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  cfr_lane_parity u_lane5 (
    .clk        (clk),
    .rst_n      (lane_rst_n[5]),
    .slot       (3'd5),
    .wr_valid   (wr_valid[5]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[5]),
    .srch_last  (srch_last[5]),
    .srch_data  (srch_data[5]),
    .tx_valid   (tx_valid[5]),
    .tx_first   (tx_first[5]),
    .tx_data    (tx_data[5]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[11:10]),
    .bist_start (bist_start),
    .bist_done  (bist_done[5]),
    .bist_fail  (bist_fail[11:10]),
    .par_err    (par_err[11:10]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  cfr_lane_parity u_lane6 (
    .clk        (clk),
    .rst_n      (lane_rst_n[6]),
    .slot       (3'd6),
    .wr_valid   (wr_valid[6]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[6]),
    .srch_last  (srch_last[6]),
    .srch_data  (srch_data[6]),
    .tx_valid   (tx_valid[6]),
    .tx_first   (tx_first[6]),
    .tx_data    (tx_data[6]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[13:12]),
    .bist_start (bist_start),
    .bist_done  (bist_done[6]),
    .bist_fail  (bist_fail[13:12]),
    .par_err    (par_err[13:12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  cfr_lane_parity u_lane7 (
    .clk        (clk),
    .rst_n      (lane_rst_n[7]),
    .slot       (3'd7),
    .wr_valid   (wr_valid[7]),
    .wr_slot    (wr_slot),
    .wr_word    (wr_word),
    .wr_data    (wr_data),
    .frm_start  (frm_start),
    .frm_slot   (frm_slot),
    .srch_valid (srch_valid[7]),
    .srch_last  (srch_last[7]),
    .srch_data  (srch_data[7]),
    .tx_valid   (tx_valid[7]),
    .tx_first   (tx_first[7]),
    .tx_data    (tx_data[7]),
    .rot_valid  (rot_valid),
    .rot_turn   (rot_turn[15:14]),
    .bist_start (bist_start),
    .bist_done  (bist_done[7]),
    .bist_fail  (bist_fail[15:14]),
    .par_err    (par_err[15:14]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[36:32] = '0;

  // APB REGISTERS
  logic                 apb_run;
  logic [3:0][15:0]     apb_candidates;
  logic [CLIP_BITS-1:0] apb_clip_level;
  logic                 bist_request;
  logic                 settings_send;
  logic [1:0]           start_tag;
  logic                 bist_loaded;
  logic                 bist_sending;
  logic [43:0]          status;
  logic [43:0]          status_snapshot;
  logic                 status_refreshed;
  logic                 first_missing;
  logic                 first_early;
  logic                 first_missing_seen;
  logic                 first_early_seen;
  logic [2*LANES-1:0]   parity_seen;
  logic                 apb_ready_held;

  // The reset pin gates the ready at once, so no access completes at an
  // edge at which the APB registers are in reset.
  assign apb_pready = apb_ready_held && apb_presetn;

  cfr_apb_regs #(
    .PARITY (1'b1)
  ) u_apb_regs (
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .access_ready   (apb_ready_held),
    .pslverr        (apb_pslverr),
    .core_rst_n     (core_rst_n),
    .status         (status_snapshot),
    .refreshed      (status_refreshed),
    .first_missing  (first_missing_seen),
    .first_early    (first_early_seen),
    .parity_events  (parity_seen),
    .run            (apb_run),
    .candidates     (apb_candidates),
    .clip_level     (apb_clip_level),
    .bist_request   (bist_request),
    .send           (settings_send),
    .start_tag      (start_tag),
    .bist_loaded    (bist_loaded),
    .bist_sending   (bist_sending)
  );

  // CROSSINGS
  logic                 run;
  logic [3:0][15:0]     candidates;
  logic [CLIP_BITS-1:0] clip_level;
  logic                 settings_received;
  logic                 bist_command;
  logic [1:0]           command_tag;
  logic                 bist_run_low;

  cfr_settings_xfer u_settings_xfer (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .send            (settings_send),
    .run             (apb_run),
    .candidates      (apb_candidates),
    .clip_level      (apb_clip_level),
    .bist_request    (bist_request),
    .start_tag       (start_tag),
    .bist_loaded     (bist_loaded),
    .bist_sending    (bist_sending),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_run        (run),
    .core_candidates (candidates),
    .core_clip_level (clip_level),
    .core_received   (settings_received),
    .bist_command    (bist_command),
    .command_tag     (command_tag),
    .bist_run_low    (bist_run_low)
  );

  cfr_status_xfer #(.WIDTH(44)) u_status_xfer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .status    (status),
    .apb_clk   (apb_pclk),
    .apb_rst_n (apb_rst_n),
    .snapshot  (status_snapshot),
    .refreshed (status_refreshed)
  );

  cfr_event_sync u_first_missing_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .event_in  (first_missing),
    .apb_clk   (apb_pclk),
    .apb_rst_n (apb_rst_n),
    .event_out (first_missing_seen)
  );

  cfr_event_sync u_first_early_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .event_in  (first_early),
    .apb_clk   (apb_pclk),
    .apb_rst_n (apb_rst_n),
    .event_out (first_early_seen)
  );

  for (genvar e = 0; e < 2 * LANES; e++) begin : g_parity
    cfr_event_sync u_parity_sync (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .event_in  (par_err[e]),
      .apb_clk   (apb_pclk),
      .apb_rst_n (apb_rst_n),
      .event_out (parity_seen[e])
    );
  end

  // DISTRIBUTOR
  logic       slot_freed;
  logic       frame_done;
  logic [4:0] frames_held;
  logic       buffer_empty;
  logic       bist_busy;

  cfr_distributor u_distributor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_pin_n         (rst_n),
    .sym_valid         (sym_valid),
    .sym_first         (sym_first),
    .sym_data          (sym_data),
    .accept_ready      (sym_ready),
    .run               (run),
    .settings_received (settings_received),
    .bist_busy         (bist_busy),
    .slot_freed        (slot_freed),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_word           (wr_word),
    .wr_data           (wr_data),
    .frame_done        (frame_done),
    .first_missing     (first_missing),
    .first_early       (first_early),
    .frames_held       (frames_held),
    .buffer_empty      (buffer_empty)
  );

  // FRAME SEQUENCER
  logic                   take_settings;
  logic                   search_last;
  logic [3:0][15:0]       search_candidates;
  logic [3:0][15:0]       frame_candidates;
  logic [CLIP_BITS-1:0]   frame_clip_level;
  logic [2*CLIP_BITS-1:0] frame_clip_square;
  logic                   bist_finished;
  logic                   bist_pass;
  logic                   bist_refused;
  logic [1:0]             bist_tag;
  logic [2*LANES-1:0]     bist_fail_map;

  cfr_frame_seq u_frame_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_done        (frame_done),
    .slot_freed        (slot_freed),
    .frm_start         (frm_start),
    .frm_slot          (frm_slot),
    .core_clip_level   (clip_level),
    .take_settings     (take_settings),
    .search_last       (search_last),
    .search_candidates (search_candidates),
    .frame_candidates  (frame_candidates),
    .frame_clip_level  (frame_clip_level),
    .frame_clip_square (frame_clip_square),
    .bist_command      (bist_command),
    .command_tag       (command_tag),
    .bist_run_low      (bist_run_low),
    .buffer_empty      (buffer_empty),
    .lane_bist_done    (bist_done),
    .lane_bist_fail    (bist_fail),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_finished),
    .bist_pass         (bist_pass),
    .bist_refused      (bist_refused),
    .bist_tag          (bist_tag),
    .bist_fail         (bist_fail_map)
  );

  assign status = {bist_tag, bist_fail_map, bist_refused, bist_pass, bist_finished, bist_busy,
                   clip_level, frames_held, buffer_empty, run};

  // SEARCH LOOP
  logic                  composite_valid;
  logic                  composite_last;
  logic [3:0][7:0][10:0] composite;
  logic [3:0][20:0]      peak;

  cfr_scmux u_scmux (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .srch_valid      (srch_valid[0]),
    .srch_last       (srch_last[0]),
    .srch_data       (srch_data),
    .core_candidates (candidates),
    .take_settings   (take_settings),
    .candidates      (search_candidates),
    .search_last     (search_last),
    .composite_valid (composite_valid),
    .composite_last  (composite_last),
    .composite       (composite)
  );

  for (genvar c = 0; c < 4; c++) begin : g_peak
    cfr_peak u_peak (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .composite_valid (composite_valid),
      .composite_last  (composite_last),
      .composite       (composite[c]),
      .peak            (peak[c])
    );
  end

  cfr_choose u_choose (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .composite_last (composite_valid && composite_last),
    .peak           (peak),
    .candidates     (frame_candidates),
    .rot_valid      (rot_valid),
    .rot_turn       (rot_turn)
  );

  // TRANSMIT PATH
  logic                               sum_valid;
  logic                               sum_first;
  logic [7:0][COMPOSITE_BITS-1:0]     sum;
  logic                               sum_active;
  logic                               path_clk;
  logic                               clip_valid;
  logic                               clip_first;
  logic                               clip_parity;
  logic                               next_valid;
  logic                               next_parity;
  logic [7:0][COMPOSITE_BITS-1:0]     delayed_sum;
  logic [7:0][COMPOSITE_BITS-1:0]     clip_error;
  logic                               guard_valid;
  logic                               guard_first;
  logic [7:0][COMPOSITE_BITS-1:0]     clipped;
  logic [7:0][COMPOSITE_BITS+1:0]     projection;

  cfr_txsum u_txsum (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tx_valid  (tx_valid[0]),
    .tx_first  (tx_first[0]),
    .tx_data   (tx_data),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum       (sum),
    .active    (sum_active)
  );

  cfr_clip u_clip (
    .clk               (path_clk),
    .rst_n             (core_rst_n),
    .sum_valid         (sum_valid),
    .sum_first         (sum_first),
    .sum               (sum),
    .frame_clip_level  (frame_clip_level),
    .frame_clip_square (frame_clip_square),
    .clip_valid        (clip_valid),
    .clip_first        (clip_first),
    .clip_parity       (clip_parity),
    .next_valid        (next_valid),
    .next_parity       (next_parity),
    .composite         (delayed_sum),
    .clip_error        (clip_error)
  );

  cfr_guard u_guard (
    .clk         (path_clk),
    .rst_n       (core_rst_n),
    .clip_valid  (clip_valid),
    .clip_first  (clip_first),
    .clip_parity (clip_parity),
    .next_valid  (next_valid),
    .next_parity (next_parity),
    .composite   (delayed_sum),
    .clip_error  (clip_error),
    .guard_valid (guard_valid),
    .guard_first (guard_first),
    .clipped     (clipped),
    .projection  (projection)
  );

  cfr_out u_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .active      (sum_active),
    .path_clk    (path_clk),
    .guard_valid (guard_valid),
    .guard_first (guard_first),
    .clipped     (clipped),
    .projection  (projection),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_data    (out_data)
  );

  // LOOP CHECKS
  // Every lane must give its first transmit sample exactly LOOP_CYCLES after
  // its last search sample, and the lanes must run in step. The checks wait
  // until the core has left a reset that the rst_n pin asked for, because a
  // simulation from a random start has no meaningful state before that.
  logic [LANES-1:0][LOOP_CYCLES-1:0] last_history;
  logic                              checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b0;
    end else if (core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && core_rst_n && checks_armed) begin
      for (int l = 0; l < LANES; l++) begin
        last_history[l] <= {last_history[l][LOOP_CYCLES-2:0], srch_valid[l] && srch_last[l]};
        assert (!(tx_valid[l] && tx_first[l]) || last_history[l][LOOP_CYCLES-1])
          else $error("lane %0d: tx_first without srch_last %0d cycles before", l, LOOP_CYCLES);
        assert (!last_history[l][LOOP_CYCLES-1] || (tx_valid[l] && tx_first[l]))
          else $error("lane %0d: no tx_first %0d cycles after srch_last", l, LOOP_CYCLES);
      end
      assert (LOOP_CYCLES <= LOOP_LIMIT)
        else $error("search loop of %0d cycles exceeds the limit of %0d", LOOP_CYCLES, LOOP_LIMIT);
      assert (srch_valid == {LANES{srch_valid[0]}} && tx_valid == {LANES{tx_valid[0]}})
        else $error("lanes out of step: srch_valid %b, tx_valid %b", srch_valid, tx_valid);
    end else begin
      last_history <= '0;
    end
  end

endmodule
