// Pass sequencer of one lane: search and transmit timing, valids and clock enables.
module cfr_lane_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frm_start,
  input  logic [3:0] frm_slot,
  input  logic [3:0] fill_slot,             // slot of the frame the search prefetch reads
  input  logic       rot_valid,
  input  logic [1:0] rot_turn,

  output logic       search_start,
  output logic [3:0] search_slot,
  output logic       search_load,
  output logic       search_shift,
  output logic [3:0][4:0] search_phase,   // a copy for each sample
  output logic       search_first,
  output logic       search_enable,

  output logic       tx_start,
  output logic [3:0] tx_slot,
  output logic       tx_load,
  output logic       tx_shift,
  output logic [3:0][4:0] tx_phase,
  output logic       tx_first_angle,
  output logic       tx_enable,
  output logic [1:0] tx_turn,

  output logic       srch_valid,
  output logic       srch_last,
  output logic       tx_valid,
  output logic       tx_first
);

  import cfr_pkg::*;

  // TIMING
  // Stages from the symbol window to the output register: three in the
  // interpolator, three in the slot shift.
  localparam int PIPE = 6;
  localparam int ANGLE_STAGE = 3;
  // frm_start input register, then the load cycle, then the window.
  localparam int SEARCH_LOAD_DELAY = SEARCH_LATENCY - PIPE - 2;
  // Transmit prefetch starts this many cycles before its window loads, which
  // leaves room over the longest fill for a read that loses arbitration.
  localparam int TX_LOAD_DELAY = 16;
  localparam int TX_START_COUNT = FRAME_CYCLES + LOOP_CYCLES - 2 - TX_LOAD_DELAY;

  // PASS STATE
  // Pass 0 is the search pass, pass 1 the transmit pass.
  logic [1:0]       start;
  logic [1:0][4:0]  wait_count;
  logic [1:0][4:0]  load_delay;
  logic [1:0]       load;
  logic [3:0]       pass_slot;
  logic [1:0]       active;
  logic [1:0][8:0]  count;
  logic [1:0][4:0]  phase;
  logic [1:0][4:0]  phase_next;
  logic [1:0][3:0][4:0] sample_phase;       // copies that drive the coefficient selects
  logic [1:0]       first;
  logic [1:0]       last;
  logic [1:0]       shift;
  logic             tx_start_q;

  assign start = {tx_start_q, frm_start};
  assign load_delay = {5'(TX_LOAD_DELAY), 5'(SEARCH_LOAD_DELAY)};

  for (genvar p = 0; p < 2; p++) begin : g_pass

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count[p] <= '0;
        load[p] <= 1'b0;
      end else begin
        if (start[p]) begin
          wait_count[p] <= load_delay[p];
        end else if (wait_count[p] != '0) begin
          wait_count[p] <= wait_count[p] - 5'd1;
        end
        load[p] <= (wait_count[p] == 5'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[p] <= 1'b0;
        count[p] <= '0;
        first[p] <= 1'b0;
        last[p] <= 1'b0;
      end else begin
        first[p] <= load[p];
        if (load[p]) begin
          active[p] <= 1'b1;
          count[p] <= '0;
          last[p] <= 1'b0;
        end else if (active[p]) begin
          if (last[p]) begin
            active[p] <= 1'b0;
          end
          count[p] <= count[p] + 9'd1;
          last[p] <= (count[p] == 9'(FRAME_CYCLES - 2));
        end
      end
    end

    // Next phase
    always_comb begin
      if (load[p]) begin
        phase_next[p] = 5'b00001;
      end else if (active[p] && last[p]) begin
        phase_next[p] = '0;
      end else if (active[p]) begin
        phase_next[p] = {phase[p][3:0], phase[p][4]};
      end else begin
        phase_next[p] = phase[p];
      end
    end

    // The phase selects the coefficients of every tap, about a thousand loads
    // in one interpolator. Each sample takes its own copy to keep the fanout
    // off the paths into the group sums.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[p] <= '0;
        sample_phase[p] <= '0;
      end else begin
        phase[p] <= phase_next[p];
        for (int s = 0; s < 4; s++) begin
          sample_phase[p][s] <= phase_next[p];
        end
      end
    end

    // The window moves on after phases 2 and 4, never past the frame's last cycle.
    assign shift[p] = active[p] && (phase[p][2] || phase[p][4]) && !last[p];

  end

  // TRANSMIT START
  // The transmit pass takes the slot of the search pass that triggers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_slot <= '0;
    end else if (load[0]) begin
      pass_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_start_q <= 1'b0;
    end else begin
      tx_start_q <= active[0] && (count[0] == 9'(TX_START_COUNT - 1));
    end
  end

  // OUTPUT FLAGS
  logic [PIPE-1:0] search_valid_pipe;
  logic [PIPE-1:0] search_last_pipe;
  logic [PIPE-1:0] tx_valid_pipe;
  logic [PIPE-1:0] tx_first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_pipe <= '0;
      search_last_pipe <= '0;
      tx_valid_pipe <= '0;
      tx_first_pipe <= '0;
    end else begin
      search_valid_pipe <= {search_valid_pipe[PIPE-2:0], active[0]};
      search_last_pipe <= {search_last_pipe[PIPE-2:0], active[0] && last[0]};
      tx_valid_pipe <= {tx_valid_pipe[PIPE-2:0], active[1]};
      tx_first_pipe <= {tx_first_pipe[PIPE-2:0], first[1]};
    end
  end

  assign srch_valid = search_valid_pipe[PIPE-1];
  assign srch_last = search_last_pipe[PIPE-1];
  assign tx_valid = tx_valid_pipe[PIPE-1];
  assign tx_first = tx_first_pipe[PIPE-1];

  // SLOT SHIFT ALIGNMENT
  // The transmit side taps its first-sample flag on the way to the port.
  logic [ANGLE_STAGE-1:0] search_first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_first_pipe <= '0;
    end else begin
      search_first_pipe <= {search_first_pipe[ANGLE_STAGE-2:0], first[0]};
    end
  end

  assign search_first = search_first_pipe[ANGLE_STAGE-1];
  assign tx_first_angle = tx_first_pipe[ANGLE_STAGE-1];

  // TRANSMIT TURN
  // The turn arrives one cycle before the first transmit sample reaches the
  // output register and holds for the whole pass.
  logic [1:0] turn_held;

  assign tx_turn = rot_valid ? rot_turn : turn_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_held <= '0;
    end else begin
      turn_held <= tx_turn;
    end
  end

  // PASS CONTROLS
  assign search_start = frm_start;
  assign search_slot = frm_slot;
  assign search_load = load[0];
  assign search_shift = shift[0];
  assign search_phase = sample_phase[0];
  assign tx_start = tx_start_q;
  assign tx_slot = pass_slot;
  assign tx_load = load[1];
  assign tx_shift = shift[1];
  assign tx_phase = sample_phase[1];

  // CLOCK ENABLES
  // Each path runs from its prefetch start until its last sample reaches the
  // output register, and during reset so that gated registers take it.
  assign search_enable = !rst_n || frm_start || (wait_count[0] != '0) || active[0]
                         || (search_valid_pipe[PIPE-2:0] != '0);
  assign tx_enable = !rst_n || tx_start_q || (wait_count[1] != '0) || active[1]
                     || (tx_valid_pipe[PIPE-2:0] != '0);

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
      if (frm_start) begin
        assert (wait_count[0] == '0) else $error("frm_start while the previous search pass still fills");
      end
    end
  end

endmodule
