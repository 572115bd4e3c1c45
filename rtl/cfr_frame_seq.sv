// Frame sequencer, per-frame settings and BIST control of the core.
module cfr_frame_seq
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FRAMES
  input  logic                   frame_done,
  output logic                   slot_freed,
  output logic                   frm_start,
  output logic [3:0]             frm_slot,

  // SETTINGS
  input  logic [CLIP_BITS-1:0]   core_clip_level,
  output logic                   take_settings,        // the frame in search takes the latest set
  input  logic                   search_last,          // last search sample in the hub input register
  input  logic [3:0][15:0]       search_candidates,    // table of the frame in search
  output logic [3:0][15:0]       frame_candidates,     // table of the frame in the chooser
  output logic [CLIP_BITS-1:0]   frame_clip_level,
  output logic [2*CLIP_BITS-1:0] frame_clip_square,

  // BIST
  input  logic                   bist_command,
  input  logic [1:0]             command_tag,
  input  logic                   bist_run_low,
  input  logic                   buffer_empty,
  input  logic [LANES-1:0]       lane_bist_done,
  input  logic [2*LANES-1:0]     lane_bist_fail,
  output logic                   bist_start,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic                   bist_pass,
  output logic                   bist_refused,
  output logic [1:0]             bist_tag,             // tag of the last start command taken
  output logic [2*LANES-1:0]     bist_fail
);

  // Port cycle of the last transmit sample, counted from frm_start.
  localparam int FREE_AT = SEARCH_LATENCY + FRAME_CYCLES + LOOP_CYCLES + FRAME_CYCLES - 1;
  localparam int TIMERS = FREE_AT / FRAME_CYCLES + 1;
  localparam int TIMER_BITS = $clog2(FREE_AT + 1);
  localparam int INDEX_BITS = $clog2(TIMERS);
  localparam int GAP_BITS = $clog2(FRAME_CYCLES);
  localparam int WAIT_BITS = $clog2(SEARCH_LATENCY + 2);

  // BUFFERED FRAMES
  // A finished frame counts as buffered 16 cycles after its last word left,
  // which covers the write queue and the arbiter of every lane.
  logic [4:0] settle_count;
  logic       frame_buffered;
  logic [4:0] waiting;
  logic       issue;

  assign frame_buffered = settle_count == 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      waiting <= '0;
    end else begin
      if (frame_done) begin
        settle_count <= 5'd16;
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
      waiting <= waiting + 5'(frame_buffered) - 5'(issue);
    end
  end

  // FRAME START
  logic [GAP_BITS-1:0] gap;         // cycles since frm_start, saturated
  logic [3:0]          start_slot;

  assign issue = gap == GAP_BITS'(FRAME_CYCLES - 1) && waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frm_start <= 1'b0;
      frm_slot <= '0;
      start_slot <= '0;
      gap <= GAP_BITS'(FRAME_CYCLES - 1);
    end else begin
      frm_start <= issue;
      if (issue) begin
        frm_slot <= start_slot;
        start_slot <= start_slot + 1'b1;
        gap <= '0;
      end else if (gap != GAP_BITS'(FRAME_CYCLES - 1)) begin
        gap <= gap + 1'b1;
      end
    end
  end

  // SLOT RELEASE
  logic [TIMERS-1:0]                 timer_active;
  logic [TIMERS-1:0][TIMER_BITS-1:0] timer_count;
  logic [INDEX_BITS-1:0]             timer_next;
  logic                              release_now;

  always_comb begin
    release_now = 1'b0;
    for (int t = 0; t < TIMERS; t++) begin
      if (timer_active[t] && timer_count[t] == TIMER_BITS'(FREE_AT)) begin
        release_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_active <= '0;
      timer_next <= '0;
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= release_now;
      for (int t = 0; t < TIMERS; t++) begin
        if (timer_active[t] && timer_count[t] == TIMER_BITS'(FREE_AT)) begin
          timer_active[t] <= 1'b0;
        end
      end
      if (issue) begin
        timer_active[timer_next] <= 1'b1;
        timer_next <= (timer_next == INDEX_BITS'(TIMERS - 1)) ? '0 : timer_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TIMERS; t++) begin
      if (issue && timer_next == INDEX_BITS'(t)) begin
        timer_count[t] <= '0;
      end else if (timer_active[t]) begin
        timer_count[t] <= timer_count[t] + 1'b1;
      end
    end
  end

  // FRAME SETTINGS
  // The latest set is taken as the first search sample reaches the hub input
  // register, a cycle before the turns read it, and then moves with the frame
  // to the chooser. The search multiplexer holds the frame's table.
  logic [WAIT_BITS-1:0] search_wait;
  logic [CLIP_BITS-1:0] search_clip_level;

  assign take_settings = search_wait == WAIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_wait <= '0;
    end else if (issue) begin
      search_wait <= WAIT_BITS'(SEARCH_LATENCY + 1);
    end else if (search_wait != '0) begin
      search_wait <= search_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_settings) begin
      search_clip_level <= core_clip_level;
    end
    if (search_last) begin
      frame_candidates <= search_candidates;
      frame_clip_level <= search_clip_level;
    end
  end

  // CLIP LEVEL SQUARE
  logic [13:0] square_high;
  logic [15:0] square_cross;
  logic [15:0] square_low;

  always_ff @(posedge clk) begin
    square_high <= frame_clip_level[CLIP_BITS-1:8] * frame_clip_level[CLIP_BITS-1:8];
    square_cross <= frame_clip_level[CLIP_BITS-1:8] * frame_clip_level[7:0];
    square_low <= frame_clip_level[7:0] * frame_clip_level[7:0];
    frame_clip_square <= {square_high, 16'b0} + {5'b0, square_cross, 9'b0} + {14'b0, square_low};
  end

  // LANE RESULTS
  // The lanes' flags are registered before any logic, because they come from
  // the far ends of the spine.
  logic [LANES-1:0]   lane_done;
  logic [2*LANES-1:0] lane_fail;

  always_ff @(posedge clk) begin
    lane_done <= lane_bist_done;
    lane_fail <= lane_bist_fail;
  end

  // BIST CONTROL
  // The engines drop bist_done after the start pulse. A run ends when every
  // lane shows done again after that. The tag of every start command taken,
  // an ignored or refused one too, changes in the same cycle as busy and
  // refused, so that no snapshot shows a new tag beside an old outcome.
  logic bist_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_armed <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_refused <= 1'b0;
      bist_tag <= '0;
      bist_fail <= '0;
    end else begin
      bist_start <= 1'b0;
      if (bist_command) begin
        bist_tag <= command_tag;
      end
      if (bist_command && !bist_busy) begin
        if (bist_run_low && buffer_empty) begin
          bist_start <= 1'b1;
          bist_busy <= 1'b1;
          bist_armed <= 1'b0;
          bist_done <= 1'b0;
          bist_pass <= 1'b0;
          bist_refused <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end else if (bist_busy && !bist_armed && !(&lane_done)) begin
        bist_armed <= 1'b1;
      end else if (bist_busy && bist_armed && (&lane_done)) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= lane_fail == '0;
        bist_fail <= lane_fail;
      end
    end
  end

endmodule
