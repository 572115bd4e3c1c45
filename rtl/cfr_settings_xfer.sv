// Settings crossing from the APB registers to the core.
module cfr_settings_xfer
  import cfr_pkg::*;
(
  // APB SIDE
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 send,              // a setting was written or the core must be refreshed
  input  logic                 run,
  input  logic [3:0][15:0]     candidates,
  input  logic [CLIP_BITS-1:0] clip_level,
  input  logic                 bist_request,
  input  logic [1:0]           start_tag,         // tag that the next start carries
  output logic                 bist_loaded,       // pulse, the holding registers took a start
  output logic                 bist_sending,      // a start is held until the core acknowledges it

  // CORE SIDE
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 core_run,
  output logic [3:0][15:0]     core_candidates,
  output logic [CLIP_BITS-1:0] core_clip_level,
  output logic                 core_received,     // a set arrived since the core reset
  output logic                 bist_command,      // pulse, start requested
  output logic [1:0]           command_tag,       // tag of that start
  output logic                 bist_run_low       // run was low before and after that set
);

  logic                 pending;
  logic                 loaded;
  logic                 request;
  logic                 acknowledge;
  logic                 acknowledge_seen;
  logic                 request_seen;
  logic                 load;
  logic                 capture;

  // The holding registers have no reset, so an APB reset cannot change them
  // while the core may still sample them.
  logic                 hold_run;
  logic [3:0][15:0]     hold_candidates;
  logic [CLIP_BITS-1:0] hold_clip_level;
  logic                 hold_bist;
  logic [1:0]           hold_tag;

  // APB HANDSHAKE
  assign load = pending && !request && !acknowledge_seen && !loaded;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending <= 1'b1;
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      if (send) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end

      loaded <= load;

      if (loaded) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (load) begin
      hold_run <= run;
      hold_candidates <= candidates;
      hold_clip_level <= clip_level;
      hold_bist <= bist_request;
      hold_tag <= start_tag;
    end
  end

  // start in the holding registers
  assign bist_loaded = loaded && hold_bist;
  assign bist_sending = hold_bist && (loaded || request);

  // The synchronized acknowledge starts busy, so that after an APB reset no
  // new set is loaded until the core has dropped its acknowledge.
  cfr_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // CORE CAPTURE
  cfr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_received <= 1'b0;
      core_run <= 1'b0;
      core_candidates <= {CANDIDATE3_DEFAULT, CANDIDATE2_DEFAULT, CANDIDATE1_DEFAULT, CANDIDATE0_DEFAULT};
      core_clip_level <= CLIP_BITS'(CLIP_DEFAULT);
      bist_command <= 1'b0;
      command_tag <= '0;
      bist_run_low <= 1'b0;
    end else begin
      bist_command <= capture && hold_bist;
      bist_run_low <= !core_run && !hold_run;

      if (capture) begin
        acknowledge <= 1'b1;
        core_received <= 1'b1;
        core_run <= hold_run;
        core_candidates <= hold_candidates;
        core_clip_level <= (hold_clip_level < CLIP_BITS'(CLIP_FLOOR)) ? CLIP_BITS'(CLIP_FLOOR) : hold_clip_level;
        command_tag <= hold_tag;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
