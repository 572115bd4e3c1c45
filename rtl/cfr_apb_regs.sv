// APB register file of the slice.
module cfr_apb_regs
  import cfr_pkg::*;
#(
  parameter bit PARITY = 1'b0                // release 3.0: PARITY register and its ID
) (
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // APB
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 access_ready,      // ready as the bus sees it
  output logic                 pslverr,

  // CORE STATE
  input  logic                 core_rst_n,        // core reset pipe, not yet synchronized
  input  logic [43:0]          status,            // latest core snapshot
  input  logic                 refreshed,         // the snapshot takes a new value
  input  logic                 first_missing,     // event pulses
  input  logic                 first_early,
  input  logic [2*LANES-1:0]   parity_events = '0,  // release 3.0, lane l SRAM b at 2l + b

  // SETTINGS
  output logic                 run,
  output logic [3:0][15:0]     candidates,
  output logic [CLIP_BITS-1:0] clip_level,
  output logic                 bist_request,
  output logic                 send,
  output logic [1:0]           start_tag,         // tag that the next start carries
  input  logic                 bist_loaded,
  input  logic                 bist_sending
);

  // SNAPSHOT FIELDS
  logic                 core_run;
  logic                 core_empty;
  logic [4:0]           core_frames;
  logic [CLIP_BITS-1:0] core_clip_level;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic                 bist_refused;
  logic [15:0]          bist_fail;
  logic [1:0]           shown_tag;

  assign core_run        = status[0];
  assign core_empty      = status[1];
  assign core_frames     = status[6:2];
  assign core_clip_level = status[21:7];
  assign bist_busy       = status[22];
  assign bist_done       = status[23];
  assign bist_pass       = status[24];
  assign bist_refused    = status[25];
  assign bist_fail       = status[41:26];
  assign shown_tag       = status[43:42];

  // CORE RESET SEEN FROM APB
  // The synchronizer has no reset. It follows the core through an APB reset,
  // so that core registers are not refused while the core runs.
  logic core_up;
  logic core_up_last;

  cfr_sync u_core_up_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // FRESH STATUS
  // The snapshot is not read after either reset until the crossing has
  // brought one taken after it. A refresh seen while the core is in reset can
  // still carry status from before the reset, so it is ignored.
  logic status_valid;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n || !core_up) begin
      status_valid <= 1'b0;
    end else if (refreshed) begin
      status_valid <= 1'b1;
    end
  end

  // ADDRESS DECODE
  logic        aligned;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_error;
  logic [3:0]  select_candidate;
  logic        select_clip_level;
  logic        select_clip_active;
  logic        select_bist_control;
  logic        select_bist_status;
  logic        select_parity;
  logic        core_register;
  logic        status_wait;
  logic        bist_pending;
  logic        refuse;
  logic [31:0] read_value;

  assign aligned             = paddr[1:0] == 2'b00;
  assign select_id           = aligned && paddr == ADDR_ID;
  assign select_control      = aligned && paddr == ADDR_CONTROL;
  assign select_status       = aligned && paddr == ADDR_STATUS;
  assign select_error        = aligned && paddr == ADDR_ERROR;
  assign select_candidate[0] = aligned && paddr == ADDR_CANDIDATE0;
  assign select_candidate[1] = aligned && paddr == ADDR_CANDIDATE1;
  assign select_candidate[2] = aligned && paddr == ADDR_CANDIDATE2;
  assign select_candidate[3] = aligned && paddr == ADDR_CANDIDATE3;
  assign select_clip_level   = aligned && paddr == ADDR_CLIP_LEVEL;
  assign select_clip_active  = aligned && paddr == ADDR_CLIP_ACTIVE;
  assign select_bist_control = aligned && paddr == ADDR_BIST_CONTROL;
  assign select_bist_status  = aligned && paddr == ADDR_BIST_STATUS;
  assign select_parity       = PARITY && aligned && paddr == ADDR_PARITY;

  assign core_register = select_status || select_clip_active || select_bist_control || select_bist_status;
  assign status_wait = !pwrite && (select_status || select_clip_active || select_bist_status)
                    && core_up && !status_valid;

  assign refuse = !aligned
               || (core_register && !core_up)
               || (select_control && pwrite && bist_pending);

  // READ MUX
  logic [1:0]         error_bits;
  logic [2*LANES-1:0] parity_bits;

  always_comb begin
    read_value = '0;
    if (select_id) read_value = PARITY ? PARITY_ID_VALUE : ID_VALUE;
    if (select_control) read_value[0] = run;
    if (select_status) read_value[8:0] = {core_frames, 1'b0, bist_busy, core_empty, core_run};
    if (select_error) read_value[1:0] = error_bits;
    for (int c = 0; c < 4; c++) begin
      if (select_candidate[c]) read_value[15:0] = candidates[c];
    end
    if (select_clip_level) read_value[CLIP_BITS-1:0] = clip_level;
    if (select_clip_active) read_value[CLIP_BITS-1:0] = core_clip_level;
    if (select_bist_status) read_value = {bist_fail, 12'b0, bist_refused, bist_pass, bist_done, bist_busy};
    if (select_parity) read_value[2*LANES-1:0] = parity_bits;
  end

  // ACCESS REGISTERS
  // The address phase is decoded into registers, so that the access phase
  // drives prdata and pslverr straight from flip-flops. A status read waits
  // in the access phase until the snapshot is fresh.
  logic        pready;
  logic        core_down_edge;
  logic        sample;
  logic        complete;
  logic        write_ok;
  logic        write_control;
  logic        write_error;
  logic [3:0]  write_candidate;
  logic        write_clip_level;
  logic        write_bist;
  logic [15:0] write_data;

  // An access decided while the core was up is held for one cycle when the
  // APB side sees the core go into reset, and is decided again, so that no
  // core register is read or written once the core is seen in reset.
  assign core_down_edge = core_up_last && !core_up;
  assign access_ready = pready && !core_down_edge;

  assign sample   = psel && !(penable && access_ready);
  assign complete = psel && penable && access_ready;
  assign write_ok = pwrite && !refuse;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
      write_control <= 1'b0;
      write_error <= 1'b0;
      write_candidate <= '0;
      write_clip_level <= 1'b0;
      write_bist <= 1'b0;
    end else begin
      pready <= !(sample && status_wait);
      if (sample) begin
        prdata <= (refuse || pwrite) ? '0 : read_value;
        pslverr <= refuse;
        write_control <= write_ok && select_control;
        write_error <= write_ok && select_error;
        write_candidate <= {4{write_ok}} & select_candidate;
        write_clip_level <= write_ok && select_clip_level;
        write_bist <= write_ok && select_bist_control;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (sample) begin
      write_data <= pwdata[15:0];
    end
  end

  // SETTINGS
  logic write_done;
  logic bist_write;

  assign write_done = complete && (write_control || (|write_candidate) || write_clip_level || bist_write);
  assign bist_write = write_bist && write_data[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      run <= 1'b1;
      candidates <= {CANDIDATE3_DEFAULT, CANDIDATE2_DEFAULT, CANDIDATE1_DEFAULT, CANDIDATE0_DEFAULT};
      clip_level <= CLIP_BITS'(CLIP_DEFAULT);
      bist_request <= 1'b0;
      core_up_last <= 1'b0;
      send <= 1'b0;
    end else begin
      core_up_last <= core_up;
      send <= write_done || (core_up && !core_up_last);

      if (complete && write_control) begin
        run <= write_data[0];
      end
      for (int c = 0; c < 4; c++) begin
        if (complete && write_candidate[c]) begin
          candidates[c] <= write_data[15:0];
        end
      end
      if (complete && write_clip_level) begin
        clip_level <= (write_data[CLIP_BITS-1:0] < CLIP_BITS'(CLIP_FLOOR)) ? CLIP_BITS'(CLIP_FLOOR) : write_data[CLIP_BITS-1:0];
      end

      // The request is dropped only once a set has taken it. A start written
      // in the cycle the holding registers load goes with the next set.
      if (complete && bist_write) begin
        bist_request <= 1'b1;
      end else if (bist_loaded) begin
        bist_request <= 1'b0;
      end
    end
  end

  // BIST OUTCOME
  // Each start leaves with the next tag, and the core shows the tag of the
  // last start it took in the same snapshot as busy, done and refused. A start
  // is pending from its write until a snapshot shows its tag with an outcome.
  // Two bits cannot wrap, because starts cross one at a time and no snapshot
  // is a whole handshake old.
  logic       bist_crossing;
  logic [1:0] bist_tag;         // tag of the last start loaded
  logic       bist_shown;

  assign bist_crossing = bist_request || bist_sending;
  assign start_tag = bist_tag + 1'b1;
  assign bist_shown = shown_tag == bist_tag && !bist_busy && (bist_done || bist_refused);

  // The tag is cleared with the core's while the core is in reset, unless a
  // start is still on its way, and never by an APB reset, which the core does
  // not see.
  always_ff @(posedge apb_clk) begin
    if (!core_up && !bist_crossing) begin
      bist_tag <= '0;
    end else if (bist_loaded) begin
      bist_tag <= start_tag;
    end
  end

  // A core reset ends the run, so it clears the flag unless a start is still
  // on its way.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      bist_pending <= 1'b0;
    end else if (complete && bist_write) begin
      bist_pending <= 1'b1;
    end else if ((!bist_request && bist_shown) || (!core_up && !bist_crossing)) begin
      bist_pending <= 1'b0;
    end
  end

  // ERROR FLAGS
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits[0] <= first_missing || (error_bits[0] && !(complete && write_error && write_data[0]));
      error_bits[1] <= first_early || (error_bits[1] && !(complete && write_error && write_data[1]));
    end
  end

  // PARITY FLAGS
  // An event that lands at the edge of a clearing write sets its bit again.
  if (PARITY) begin : g_parity
    logic write_parity;

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        write_parity <= 1'b0;
      end else if (sample) begin
        write_parity <= write_ok && select_parity;
      end
    end

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        parity_bits <= '0;
      end else begin
        for (int i = 0; i < 2 * LANES; i++) begin
          parity_bits[i] <= parity_events[i] || (parity_bits[i] && !(complete && write_parity && write_data[i]));
        end
      end
    end
  end else begin : g_no_parity
    assign parity_bits = '0;
  end

endmodule
